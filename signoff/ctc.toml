# ==========================================================================
# ctc.toml : sign-off configuration of Pingyao-CTC
# ==========================================================================

include  = ["signoff/ctc.limits.toml", "signoff/ctc.power.toml", "signoff/ctc-$revision.toml"]

# 55,000 cells and eight SRAMs: every tool gets three times its time-out
patience = 3
name    = "ctc-$revision"

# The base is signed off on its repair stage, an ECO revision on the repair
# stage after its patch (-D stage=7_2_eco); each revision's own file gives
# its design description and, for an ECO, what stays frozen
[vars]
revision = "base"
stage    = "6_1_eco"

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------

[files]
synth = "build/flow/$revision/1_synth.v"
odb   = "build/flow/$revision/$stage.odb"
gds   = "build/flow/$revision/$stage.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctc_shift.sdc"]

# --------------------------------------------------------------------------
# Scan inserted after synthesis
# --------------------------------------------------------------------------

# The RTL declares the scan ports and ties scan_out low; the layout flow
# swaps flip-flops for scan flip-flops and stitches 16 chains by location
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted by the layout flow after placement"

# --------------------------------------------------------------------------
# Clock-domain crossings (specification, section on clocks and resets)
# --------------------------------------------------------------------------

# Each reset clears at once only the registers of its own clock, and is
# released there through a two-stage synchroniser. The other clock's FIFO
# side and host_port are cleared on their own clock edges, after a two-stage
# synchroniser of host_running or core_ready. FIFO words have no reset. In
# shift mode test_mode bypasses the synchronisers; that mode shifts scan
# chains only.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_host_n"]
modes  = ["func"]
reason = "asynchronous resets, each asserted at once only in its own clock domain and released there by a two-stage synchroniser; the other domain sees a reset only through a two-stage synchroniser and clears its FIFO side on its own clock edges"

# Gray-coded FIFO pointers and the core's ready level, each bit through a
# two-stage synchroniser (sync_bit)
[[crossing]]
scheme = "synchroniser"
from   = ["core_ready_reg", "host_running_reg", "u_request_fifo.rd_gray[*]_reg", "u_request_fifo.wr_gray[*]_reg",
          "u_response_fifo.rd_gray[*]_reg", "u_response_fifo.wr_gray[*]_reg"]
reason = "Gray-coded FIFO pointers, one bit changing per word; core ready and host running are levels that rise once after their resets"

# FIFO words are read only where the synchronised write pointer shows them
# written, and stay held until the synchronised read pointer frees them
[[crossing]]
scheme = "qualified"
from   = ["u_request_fifo.storage[*]_reg", "u_response_fifo.storage[*]_reg"]
reason = "FIFO words, selected by the read pointer once the synchronised write pointer covers them"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

# The nanoseconds field counts below 10^9, so its two top bits stay 0
[[allow]]
what   = "constant_output"
names  = ["ptp_time_ns[30]", "ptp_time_ns[31]"]
reason = "the nanoseconds field of the time output counts from 0 to 999,999,999, below 2^30, on a 32-bit port"
