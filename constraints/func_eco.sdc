# Revision B: export moves to the north edge of the west leg, export and attribute input tighten.
set attr_budget 0.50
set export_budget 0.55
source constraints/func.sdc
