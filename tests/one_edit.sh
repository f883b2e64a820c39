# One-edit check of a bad copy

# Show the diff of a file against its copy, and succeed only when it is a single hunk with the expected lines
one_edit() {
    local original=$1 copy=$2 expected=$3 change
    change=$(diff "$original" "$copy")
    [ -n "$change" ] && echo "$change" | sed 's/^/    /'
    [ "$(echo "$change" | grep -c '^[0-9]')" -eq 1 ] && [ "$(echo "$change" | grep -v '^[0-9]')" = "$expected" ]
}
