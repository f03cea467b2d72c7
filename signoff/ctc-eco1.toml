# ==========================================================================
# ctc-eco1.toml : revision eco1, hold timeout on the routed database
# ==========================================================================

# The patched copy of the sources, built by make from eco/
design = "build/flow/eco1/design.json"

# --------------------------------------------------------------------------
# Frozen against the signed-off database of revision base
# --------------------------------------------------------------------------

[frozen]
start  = "build/flow/base/6_1_eco.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_config.timeout_limit*", "u_engine.front_clear_reg", "u_engine.issue_clear*",
          "u_engine.u_lookup.cfg_seen_reg", "u_offset_table.u_sram.walk_masked_reg"]
reason = "the hold timeout (ECO 1) adds these nine registers as sinks of existing clock leaves; macros, power grid, pins and outline stay"

# --------------------------------------------------------------------------
# ECO size
# --------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 400
