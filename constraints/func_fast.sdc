# The faster grade: the core clock at 833 ps (1.2 GHz). Every port budget stays the same share of the period.
set clk_period 833
source constraints/func.sdc
