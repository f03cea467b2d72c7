# Pingyao-CTC

Pingyao-CTC is the CC-Link IE TSN cyclic transmission controller of a
two-port industrial slave chip. It takes cyclic and configuration frames from
the MAC's two port buffers, refreshes every station's RY bits and RWw words
into the back copy of link memory, sends our own RX and RWr data in the
configured transmit slots, keeps gPTP local time with a PI servo, and gives a
host on its own clock access to the front receive copy and the back transmit
copy. It is one flat level, `ctc`, in IHP SG13G2 at 115 MHz with eight SRAM
macros.

![Routed layout, run route-5](runs/route-5.png)

## Status

The RTL at this commit mends seven faults of release 1.1: a host write lost
when the transmit copy's copy is unfinished at a swap, a receive livelock
with one station at both port heads, a configuration record that overtook
an earlier segment of its port, resets of one domain that cleared the other
domain's FIFO side between its clock edges, slots that the guard band
skipped slowly, a slow walk over unused slot entries, and late cycle starts
after a very short last cycle of a second. The bench has a test for each
that fails on release 1.1's RTL, and `make reset-check` stands for the
reset fault. The bench, coverage and mutant checks pass on it (`make ci`).

Run signoff-9 lays out this RTL (runs/signoff-9.rst). Its base layout, built
by the flow of commit 9ea5998, is signed off: `signoff run` gives SIGNOFF
PASS with setup +0.166 ns and hold +0.043 ns, and every own check passes but
the four-state check (section Open items). Two flow changes made that
layout: the clock tree stage now splits a tree net that drives more than
the fanout limit (clk_host's root drove 16 leaf buffers), and the final and
repair stages lay again the tree nets that global routing sent far round
and move registers that sit far from the mean clock arrival (clk_core's
skew was 0.93 ns at the first layout, and two scan chain ends broke the
port-skew limit by 11 ps).

Both ECO revisions are laid out on that base in run signoff-9. ECO 1's
patch is proved by the patch tool (464 cells added, 111 removed) once it
matches the FIFO read counts' top bits that flat and unit synthesis keep
under different names, and its repair stage now sizes the slow drivers on
the extracted wires before it repairs setup. ECO 2's written script adds
114 cells. The revisions' verdicts are given below.

| Revision | Content | State | Layout commit |
|---|---|---|---|
| `base` | the frozen RTL with the seven mends | **SIGNOFF PASS**; own checks pass but the four-state check | 9ea5998 |
| `eco1` | hold timeout (specification, section 9) | SIGNOFF OPEN: every check passes but the ECO size goal (465 cells against 150); own checks as the base | e293239 |
| `eco2` | eco1 and the transmit guard band (specification, section 10) | **SIGNOFF PASS**, 114 cells added; own checks as the base | e293239 |

Release 1.1 (`ctc-base` and `ctc-eco2` at commit 2783ee3, run eco2-4)
stays the last release of both hand-off revisions and buildable from its
commit, with the seven faults above. ECO 2's change script of release 1.1,
which names eco1's start and skip gates by their instance names in that
layout, runs at that commit; eco/guard_band_cells.tcl now finds them by
structure. Release 1.0 (commit 7e7d31e, run signoff-7) stays buildable from
its commit; its eco2 layout is superseded. The RTL of the base is frozen
at commit 67a36bf (runs/freeze.rst).

The table below gives the base's figures from run signoff-9 (layout commit
9ea5998) beside release 1.1's (runs signoff-6, signoff-7 and clean-2 on
commit 67a36bf's RTL).

| Target | Limit | signoff-9, base | Release 1.1, base |
|---|---|---|---|
| Refresh of 64 stations and 8 KB, even split | at most 1,400 cycles | 1,181 | 1,181 |
| Refresh with all stations on one port | reported | 2,179 | 2,179 |
| Bench runs | all pass, under 40 s | 16 of 16 items pass, 6.3 s | 12 of 12 pass |
| Line and branch coverage | at least 90% | 99.32%, 99.20% | 99.29%, 99.05% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 27 of 30, 17 of 20 |
| Setup, both modes, slow corner | WNS 0 | +0.166 ns | +0.070 ns |
| Hold, both modes, fast corner | WNS 0 | +0.043 ns | +0.045 ns |
| Slew, capacitance, fanout | Liberty limits | none over | none over |
| Port registers from the mean clock arrival | 0.5 ns | 0.246 ns | within the limit |
| clk_core insertion and skew, every corner and mode | 2.7 ns, 0.6 ns | slow 2.385/0.498, typical 1.585/0.372, fast 1.130/0.296 ns (own check) | slow 2.448/0.563, typical 1.635/0.431, fast 1.178/0.346 ns |
| Static IR drop | 3% | 0.12% | VDD 0.11%, VSS 0.09% |
| DRC and LVS by the kit's decks | clean | clean | clean |
| Power, workload at typical corner | reported | 71.4 mW | 69.7 mW |
| Router markers, antennas | 0 | 0, 0 | 0, 0 |
| Scan | 16 chains, balanced by clock | 538 or 539 flops on clk_core, 306 on clk_host; shift simulation passes (own check) | 525 or 526, 304; passes |
| Four-state reset | no unknown control output | **fails**: the scan outputs are unknown in functional mode (own check) | 21 outputs known |
| Utilization | starting, final at most 70% | 47%, 57.0% | 46.0%, 55.8% |
| Die area | at most 3,655,000 um2 | 3,633,757 um2 (2,333.28 x 1,557.36 um) | 3,654,566 um2 |
| TopMetal2 shapes | none | none (own check) | none |
| Cells | about 31,000 (estimate) | 44,531 without synthesis buffers | 42,565 |

The table below gives the two ECO revisions of run signoff-9, each judged
by its own `signoff run`.

| Target | Limit | eco1 | eco2 |
|---|---|---|---|
| Cells added, moved | at most 150, 400 | **465**, 21 (open) | 114, 0 |
| Cells removed, resized | reported | 111, 56 | 18, 0 |
| Equivalence with the revision's RTL | proved | proved | proved |
| Frozen pins, outline, clock tree, TopMetal1 | unchanged | unchanged | unchanged |
| Setup, slow corner; hold, fast corner | WNS 0 | +0.007 ns, +0.053 ns | +0.004 ns, +0.054 ns |
| Bench runs, refresh cycles | all pass, at most 1,400 | 12 of 12, 1,181 | 12 of 12, 1,181 |
| Line and branch coverage | at least 90% | 99.22%, 99.10% | 99.22%, 99.10% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 27 of 30, 16 of 20 |
| DRC, LVS, antennas, router markers | clean | clean | clean |
| Static IR drop | 3% | 0.12% | 0.12% |
| Power, workload | reported | 71.6 mW | 71.7 mW |
| clk_core insertion and skew, slow (own check) | 2.7 ns, 0.6 ns | 2.384/0.497 ns | 2.384/0.496 ns |
| Utilization, final | at most 70% | 57.2% | 57.2% |
| Scan (own check) | 16 chains, balanced by clock | clk_core chains of 539 or 540, shift passes | clk_core chains of 540, shift passes |
| Four-state reset (own check) | no unknown control output | **fails** (scan outputs) | **fails** (scan outputs) |

The cell count of run signoff-9, 44,531 without synthesis buffers, is 44%
over the estimate of 31,000. At either refresh width it was 37% over in run
synth-1, so `REFRESH_WIDTH` stays at 64.

## Tools

The project needs the tools installed on the `chip` machine: the sign-off
command `signoff`, which is the project's sign-off, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit
in `$PDK_ROOT`. `make model` also needs `rumur`, which it installs from
Debian's packages.

## Commands

| Command | What it does |
|---|---|
| `make ci` | what CI runs: the function checks with coverage and mutants beside the flow through placement, the placed-design check and `signoff run --early`, and the reset-crossing check |
| `make bench` | `signoff run` of lock, design and bench |
| `make function` | the same with coverage and mutants |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement in build/flow/base |
| `make place-check` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make gds` | clock tree, routing, final database and GDS after placement |
| `make signoff` | every revision's flow to GDS in turn on cores 0 to 7, and beside it each revision's whole `signoff run` and own checks on cores 8 to 14 (hours) |
| `make REVISION=eco1 patch` | the patched sources, the functional patch and repair on the revision before, and the GDS |
| `make views` | GDS, abstract LEF, Liberty at three corners, netlist, SPEF by corner and SDC by mode of `base` and `eco2` in build/views/ |
| `make release` | `signoff run --release` on `base` and `eco2` |
| `make formal` | the SBY proofs and runs on surviving mutants, outside CI |
| `make antenna-rounds-test` | two forced antenna rounds on a copy of the base's repair stage |
| `make clock-check`, `utilization-check`, `gds-check`, `scan-check`, `xcheck` | the own checks one by one |
| `make reset-check` | register paths between the reset domains in the flattened RTL, which CI runs |
| `make eco` | the repair stage on the routed database and its GDS |
| `make model` | the Murphi model checks, outside CI |

The test command of CI is `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ctc` |
| `tb/`, `model/` | top-level testbench and its reference model; `model/murphi/` holds the Murphi models |
| `checks/` | scan-shift and four-state simulations of the final netlist, and the reset-crossing check of the RTL |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO patch tool, the scan stitcher of written ECO scripts, and the make rules |
| `eco/` | the RTL, model and bench patches of the two ECOs, applied in order to a copy, and ECO 2's gate-level change script on eco1's routed database |
| `formal/` | SBY proofs that four surviving mutants leave their units' ports unchanged, and runs that show three others change them |
| `signoff/` | sign-off configuration, the locked limits, the IR-drop feed points and the pending list |
| `doc/` | specification, interface, implementation, integration notes, verification plan, design review and model-checking record |
| `runs/` | run table, run records, layout pictures and the recorded sign-off figures |

## Open items

- The four-state check (`make xcheck`) fails on the netlists of all three revisions of run signoff-9: scan_out[15:0] is unknown after reset in functional mode. Each scan output carries the last flop of its chain, where the RTL ties the scan outputs low, and the chains end on a request FIFO word, which has no reset since the reset mend, or on registers that load SRAM or FIFO data. Gating each scan output with test_mode at scan insertion would give the RTL's zeros; it is not built, so no revision of this RTL is released and `make release` was not run.
- `ctc-eco1` is not signed off: the ECO size goal (signoff/pending) is open, with 465 cells added against at most 150 (run signoff-9; 407 in release 1.1). Three attempts missed it: two smaller layouts (189 and 234 cells) that were not equivalent (run eco1-1), the proved patch (runs eco1-2 and signoff-9), and nine RTL structures measured with the patch tool alone, 318 cells at best (run eco1-3). About 200 cells of every eco1 form are fixed by the change: the clear of the 64 merge-data bits, the buffers of the 59 mask pins and of the new registers, and the registers. The written-script method that met the goal for eco2 has not been tried on eco1.
- eco1 meets setup by 7 ps and eco2 by 4 ps at sign-off. eco1's repair stage sizes slow drivers on the extracted wires before its setup repair, because inside the incremental global route that keeps repair_timing from crashing it reads the long detailed routes of the touched nets short (runs/signoff-9.rst, section 6). eco2's repair stage leaves setup repair out, as in release 1.1.
- The views of run signoff-9 (`make views`) are not written, so the integration notes give release 1.1's clock tree paths and port budgets.
- The clock balance of the base's final and repair stages lays detoured tree nets again and moves far registers on the routed database; the detours come from global routing of the double-width tree nets on Metal4 and Metal5, which the clock tree stage does not foresee. One register, u_link_memory.u_b_odd.rdata[26]_reg, found no leaf within 150 um and stays 0.34 ns late.
- The 6-cycle slot latency of specification 5.3 holds when no slot ahead is skipped after it falls due; each such skip adds one cycle (3 + k cycles measured for k slots skipped at one start). A serial walk cannot skip several due slots in one cycle, and the guard band skips a slot whose window can never hold the frame before it falls due.
- The bench holds a frame that follows another to 16 cycles after it, looser than the 5 cycles and one a skipped slot of specification 5.3, because it does not count the slots skipped after a frame (Verification Plan, section 1.3).
- The reset mend relies on a margin of one clk_core cycle: the core side's clear reaches rd_valid through two synchronizer stages, the host side's pointer reset through three. The reset pins are bounded to 8.695 ns, so the margin holds unless the two reset paths differ by a whole cycle.
- Mutants 93, 105 and 106 change timing only, at ports where the specification gives no cycle or bandwidth figure, and stay listed misses; 8, 16, 27 and 111 are proved equivalent, 16 only when the two ports do not offer a record in the same cycle (Verification Plan, section 2.3).
- The cell count, 44,531 without synthesis buffers against an estimate of 31,000.
- The plan's extra clock-trunk taps are not built; one tap meets the insertion and skew limits.
