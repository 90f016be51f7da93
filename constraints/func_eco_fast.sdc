# Revision B of the faster grade: revision B's pins and budgets with the core clock at 833 ps (1.2 GHz).
set clk_period 833
source constraints/func_eco.sdc
