# A change made in metal alone on the released top: the repository with the patch in eco/ applied, the top's base
# layout copied to build/base, and the change mapped onto its spares by make eco-metal
include = ["signoff/rxbf_top.toml"]
name = "rxbf_top-eco"

# The check holds what it names: every cell and the fill through base_layers, and the wires and vias of the layers
# listed here. A change on the spares rewires Metal1 to Metal5 and Via1 to Via4, which scripts/eco_layers.py lists
# with their shapes, so those are left out and every layer above them is held.
[frozen]
start = "build/base/rxbf_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
