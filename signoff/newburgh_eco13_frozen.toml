# Release 1.3 changes metal and vias alone. Every cell of release 1.2 stays where it is, filler
# included, and the top metals keep their wires, vias and fill. Metal1 to Metal5 and Via1 to Via4
# change: the new wires run on Metal2 to Metal5 and land on Metal1, and metal fill beside them is
# removed.

[frozen]
start = "build/newburgh_eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
