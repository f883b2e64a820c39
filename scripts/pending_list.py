"""Keys of the pending list"""

import os


def read_pending(path):
    keys = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.append(fields[0])
    return keys
