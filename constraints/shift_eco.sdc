# Revision B in scan shift: the shift budgets are those of the base revision.
source constraints/shift.sdc
