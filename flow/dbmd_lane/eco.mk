# Lane partition, ECO on the routed database. Only the ECO stage reads this
# file, so that its settings never reach the stages before it.

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Clock slew is judged at the slow corner against sign-off's limit at
# typical (60 ps), and port registers are kept within half of the port skew
# limit (5% of the period, 58.8 ps)
export ECO_CLOCK_SLEW    = 60
export ECO_PORT_SPREAD   = 30

# Run 22's late BIST fail register (+81 ps) had no leaf within 25 um that
# arrives in time
export ECO_LEAF_DISTANCE = 40

# Cells tried for a leaf buffer whose SRAM clock pins have moved away
export ECO_LEAF_CELLS = BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
	BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L

# Timing repair only takes back what the ECO costs. The flow's margins (15
# and 20 ps) would reach 4 setup and 137 hold endpoints of run 17, so these
# sit just under its worst slacks (setup +8.5 ps, hold +11.1 ps).
export ECO_SETUP_MARGIN = 8
export ECO_HOLD_MARGIN  = 11
