# Pingyao-CTC

Pingyao-CTC is the CC-Link IE TSN cyclic transmission controller of a
two-port industrial slave chip. It takes cyclic and configuration frames from
the MAC's two port buffers, refreshes every station's RY bits and RWw words
into the back copy of link memory, sends our own RX and RWr data in the
configured transmit slots, keeps gPTP local time with a PI servo, and gives a
host on its own clock access to the front receive copy and the back transmit
copy. It is one flat level, `ctc`, in IHP SG13G2 at 115 MHz with eight SRAM
macros.

![Routed base layout of run signoff-9, the last signed off](runs/signoff-9.png)

## Status

The RTL at this commit mends eight faults of release 1.1: a host write lost
when the transmit copy's copy is unfinished at a swap, a receive livelock
with one station at both port heads, a configuration record that overtook
an earlier segment of its port, resets of one domain that cleared the other
domain's FIFO side between its clock edges, slots that the guard band
skipped slowly, a slow walk over unused slot entries, late cycle starts
after a very short last cycle of a second, and due slots that could not be
sent costing a cycle each. The slot walk now keeps every entry's start and
window end in registers and passes all closed entries at once, so a slot
behind any number of them starts within 6 cycles of its start (3 cycles with
none, 5 with one to 63), and within 5 cycles of the last beat of a frame
before it. The bench has a test for each fault that fails on release 1.1's
RTL, and `make reset-check` stands for the reset fault. The bench, coverage
and mutant checks pass on it (`make ci`). The flow now takes each scan
output from its chain through an AND with test_mode, so that it is low in
the functional mode as the RTL ties it.

No revision of this RTL is laid out. The walk's 3,136 registers raise the
standard-cell area by a third (750,871 to 1,001,073 um2). The floorplan
keeps the die within its goal by a starting utilization of 54.5%, and at
that density global routing of the base did not clear its overflow in run
signoff-10, nor at 47% with a die over the goal (runs/signoff-10.rst). The
overflow lies over the macros, where nets of the refresh engine and the
scheduler cross the bank rows. Routing, sign-off, the own checks and both
ECO revisions of this RTL were therefore not run, and no revision is
signed off.

| Revision | Content | State |
|---|---|---|
| `base` | the frozen RTL with the eight mends | not laid out: global routing overflow (run signoff-10) |
| `eco1` | hold timeout (specification, section 9) | not laid out; patch refreshed, bench passes |
| `eco2` | eco1 and the transmit guard band (specification, section 10) | not laid out; patch and change script rewritten for the new walk, bench passes |

Release 1.1 (`ctc-base` and `ctc-eco2` at commit 2783ee3, run eco2-4)
stays the last release of both hand-off revisions and buildable from its
commit, with the eight faults above. Run signoff-9 laid out and signed off
the RTL of the first seven mends at commit e5806c1 (base SIGNOFF PASS at
layout commit 9ea5998, eco1 SIGNOFF OPEN on the ECO size goal and eco2
SIGNOFF PASS at flow commit e293239, the four-state check failing on all
three); that RTL keeps the slot-skip fault and is not released. ECO 2's
change script of run signoff-9, which replaces the remaining-window compare
of that walk, runs at commit e5806c1, and the script of release 1.1, which
names eco1's start and skip gates by their instance names in that layout,
at commit 2783ee3. Release 1.0 (commit 7e7d31e, run signoff-7) stays
buildable from its commit. The RTL of the base is frozen at commit 67a36bf
(runs/freeze.rst).

The table below gives the function figures of this RTL, from `make
function` at this commit, beside the base of run signoff-9 (commit
e5806c1).

| Target | Limit | This RTL | signoff-9, base |
|---|---|---|---|
| Refresh of 64 stations and 8 KB, even split | at most 1,400 cycles | 1,181 | 1,181 |
| Refresh with all stations on one port | reported | 2,179 | 2,179 |
| Slot behind 1 to 63 closed slots, cycles after its start | at most 6 | 5 | 3 + k for k slots |
| Slot behind 0 to 62 slots closed during a frame, cycles after its last beat | at most 5 | 5 | up to 57 |
| Bench runs | all pass, under 40 s | 16 of 16 items pass | 16 of 16 items pass |
| Line and branch coverage | at least 90% | 99.31%, 99.18% | 99.32%, 99.20% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |
| Standard cells, buffers out | reported | 1,001,073 um2 | 750,871 um2 |
| Die area | at most 3,655,000 um2 | 3,614,494 um2 (floorplan) | 3,633,757 um2 |
| Starting utilization | final at most 70% | 54.4% | 47% |

The last layout figures signed off are those of run signoff-9 and of
release 1.1, in runs/signoff-9.rst and runs/runs.rst.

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

- No revision of this RTL is laid out or signed off. Global routing of the base left overflow over the macros in both layouts of run signoff-10 (at 54.5% starting utilization within the die goal, and at 47% with a die of 4,124,000 um2 over it), because the slot walk's 3,136 entry registers take the channels between the macro rows and the refresh engine's logic spreads across the bank rows. A walk that keeps only each entry's window end in registers, with the starts in the table's order of start (specification 5.3) followed by a frontier, or more room in the channels within the same die, has not been tried. `make signoff`, `make views` and `make release` were not run on this RTL.
- The four-state check (`make xcheck`) failed on the netlists of all three revisions of run signoff-9 (scan_out[15:0] unknown after reset in functional mode, from chain ends on FIFO words without reset or on registers that load SRAM or FIFO data). The flow now gates each scan output with test_mode; no netlist of this flow has been through the check, so the mend is not yet seen to work.
- The ECO 2 change script now adds the guard band as an adder on the open map's time registers (about 59 cells beside the 54 of the wire time and 11 registers); it has not run on a routed database, so its cell count, timing and the revision's size goal are not known.
- `ctc-eco1` was not signed off in run signoff-9: the ECO size goal (signoff/pending) is open, with 465 cells added against at most 150 (407 in release 1.1). Three attempts missed it: two smaller layouts (189 and 234 cells) that were not equivalent (run eco1-1), the proved patch (runs eco1-2 and signoff-9), and nine RTL structures measured with the patch tool alone, 318 cells at best (run eco1-3). About 200 cells of every eco1 form are fixed by the change: the clear of the 64 merge-data bits, the buffers of the 59 mask pins and of the new registers, and the registers. The written-script method that met the goal for eco2 has not been tried on eco1.
- In run signoff-9 eco1 met setup by 7 ps and eco2 by 4 ps at sign-off. eco1's repair stage sizes slow drivers on the extracted wires before its setup repair, because inside the incremental global route that keeps repair_timing from crashing it reads the long detailed routes of the touched nets short (runs/signoff-9.rst, section 6).
- The integration notes give release 1.1's clock tree paths and port budgets, since no later views are written.
- The clock balance of the base's final and repair stages lays detoured tree nets again and moves far registers on the routed database; the detours come from global routing of the double-width tree nets on Metal4 and Metal5, which the clock tree stage does not foresee. In run signoff-9 one register, u_link_memory.u_b_odd.rdata[26]_reg, found no leaf within 150 um and stayed 0.34 ns late.
- The walk judges its open map on the t of the clock before, so a slot behind one or more closed slots starts 2 cycles later than one with none (5 cycles against 3), within the 6 of specification 5.3. In revision eco2 a window shorter than the lead and wire time closes before it falls due, at t = start + window - (L + 27) + 1.
- The bench holds a frame that follows another to 16 cycles after it, looser than the 5 cycles of specification 5.3, because it does not count the slots skipped after a frame; run transmit measures the 5 cycles behind closed slots (Verification Plan, section 1.3).
- The reset mend relies on a margin of one clk_core cycle: the core side's clear reaches rd_valid through two synchronizer stages, the host side's pointer reset through three. The reset pins are bounded to 8.695 ns, so the margin holds unless the two reset paths differ by a whole cycle.
- Mutants 91, 103 and 104 change timing only, at ports where the specification gives no cycle or bandwidth figure, and stay listed misses; 16, 27 and 109 are proved equivalent, 16 only when the two ports do not offer a record in the same cycle (Verification Plan, section 2.3).
- The cell count, 59,441 without synthesis buffers for this RTL (44,531 in run signoff-9), against an estimate of 31,000.
- The plan's extra clock-trunk taps are not built; one tap meets the insertion and skew limits.
