# Layout and synthesis: the functional clocks with scan_en left free

# Shift holds scan_en at 1, which stops every clock gate in the timer. Leaving it free here keeps the
# registers behind the gates clocked, so that their shift paths get hold repair in the flow too.
source constraints/func.sdc
