# ==========================================================================
# ctc-eco2.toml : revision eco2, transmit guard band on the routed database
# ==========================================================================

# The patched copy of the sources, built by make from eco/
design = "build/flow/eco2/design.json"

# --------------------------------------------------------------------------
# Frozen against the signed-off database of revision eco1
# --------------------------------------------------------------------------

[frozen]
start  = "build/flow/eco1/7_2_eco.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_scheduler.wire_beats*"]
reason = "the transmit guard band (ECO 2) adds the eleven wire-time registers as sinks of existing clock leaves; macros, power grid, pins and outline stay"

# --------------------------------------------------------------------------
# ECO size
# --------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 400
