# Cluster top, ECO on the routed database. Only the ECO stage reads this file,
# so that its settings never reach the stages before it.

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Margins of the flow's own repairs
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 0

# Setup is repaired on the worst tenth of the failing endpoints. A trial on
# trial 46's routed database found 1,552 of them and took ten minutes for 155.
export ECO_TNS_PERCENT  = 10
