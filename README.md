# Pingyao-CTC

Pingyao-CTC is the CC-Link IE TSN cyclic transmission controller of a
two-port industrial slave chip. It takes cyclic and configuration frames from
the MAC's two port buffers, refreshes every station's RY bits and RWw words
into the back copy of link memory, sends our own RX and RWr data in the
configured transmit slots, keeps gPTP local time with a PI servo, and gives a
host on its own clock access to the front receive copy and the back transmit
copy. It is one flat level, `ctc`, in IHP SG13G2 at 115 MHz with eight SRAM
macros.

![Routed base layout of run signoff-12, not signed off](runs/signoff-12.png)

## Status

The RTL at this commit mends nine faults of release 1.1: a host write lost
when the transmit copy's copy is unfinished at a swap, a receive livelock
with one station at both port heads, a configuration record that overtook
an earlier segment of its port, resets of one domain that cleared the other
domain's FIFO side between its clock edges, slots that the guard band
skipped slowly, a slow walk over unused slot entries, late cycle starts
after a very short last cycle of a second, due slots that could not be
sent costing a cycle each, and slots whose windows close one after another
as they fall due costing a cycle each. The slot walk now judges every entry
in every clock. It keeps each entry's window end in registers, and judges
each start by its low 11 bits once it lies within 1,024 ns of t. The entry
that starts a frame is the first open entry ahead, due on the same t as the
map that finds it open, so closed slots cost no cycle however many lie
ahead and however their windows close. A slot starts 3 cycles after its
start with the walk idle, and 5 cycles after the last beat of a frame
before it (specification 5.3 allows 6 and 5). The bench has a test for each
fault that fails on release 1.1's RTL or on the RTL before the mend, and
`make reset-check` stands for the reset fault. The flow takes each scan
output from its chain through an AND with test_mode, so that it is low in
the functional mode as the RTL ties it.

The walk's registers keep the standard-cell area at 997,441 um2 (60,597
cells without synthesis buffers), against 750,871 um2 (44,531 cells) for
release 1.1's walk. The floorplan keeps the die of RTL freeze within its
area goal at a starting utilization of 53.7%. The slot table now stands on
the offset table in the west column with its pins facing the north band,
and placement targets a density of 68% with no blockage over the north
band, so that the walk's logic stays in the engine and north bands and
global routing of the base ends without overflow (runs/signoff-11.rst).
Run signoff-12 is `make signoff` of this RTL from the committed files
(runs/signoff-12.rst). The base was placed and routed within the die of
RTL freeze, with no global-routing overflow and no router violation, and
its repair stage met setup by 0.097 ns and hold by 0.031 ns. Its `signoff
run` at commit 8933985 passed 24 groups, among them bench, coverage,
mutants, equivalence, gate simulation, slack, LVS and power, and failed
three: electrical (scan_out_gate_9 drove 325 fF in shift mode against
300 fF), clocks (the clock slew at one walk register, 183.7 ps against
150 ps at the typical corner) and IR drop (feed points of the former
floorplan). The repair stage now sizes drivers with the scan ports free,
and the feed points are written anew. On the base built again with them
(commit 5d31b97), electrical and slack pass (setup +0.107 ns, hold
+0.031 ns) and the clock slew at that register stays at 184 ps
(signoff/pending). The four-state check (`make xcheck`) and the
scan check pass on the base netlist, so the scan output gates work. The
base is not signed off, eco1 and eco2 of this RTL were not laid out, and
`make signoff` was not run to its end.

| Revision | Content | State |
|---|---|---|
| `base` | the frozen RTL with the nine mends | routed, not signed off: one clock pin's slew open (signoff/pending), IR drop not yet seen (run signoff-12) |
| `eco1` | hold timeout (specification, section 9) | not laid out on this RTL; patch refreshed, bench passes |
| `eco2` | eco1 and the transmit guard band (specification, section 10) | not laid out on this RTL; patch refreshed, bench passes |

Release 1.1 (`ctc-base` and `ctc-eco2` at commit 2783ee3, run eco2-4)
stays the last release of both hand-off revisions and buildable from its
commit, with the faults above. Run signoff-9 laid out and signed off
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

The table below gives the figures of this RTL, from `signoff run` of the
base in run signoff-12 (commit 8933985) and the bench's transmit run,
beside the base of run signoff-9 (commit e5806c1). The coverage and mutant
percentages of run signoff-12 were not read out before it was stopped.

| Target | Limit | This RTL | signoff-9, base |
|---|---|---|---|
| Refresh of 64 stations and 8 KB, even split | at most 1,400 cycles | 1,181 | 1,181 |
| Refresh with all stations on one port | reported | 2,179 | 2,179 |
| Slot behind 1 to 63 closed slots, cycles after its start | at most 6 | 3 | 3 + k for k slots |
| Slot behind 8 to 62 slots whose windows close 1 to 8 ns apart, cycles after its start | at most 6 | 3 | up to 59 |
| Slot behind 0 to 62 slots closed during a frame, cycles after its last beat | at most 5 | 5 | up to 57 |
| Bench runs | all pass, under 40 s | 16 of 16 items pass | 16 of 16 items pass |
| Line and branch coverage | at least 90% | pass (3 of 3 items) | 99.32%, 99.20% |
| Mutants caught | 26 of 30, 14 of 20 | pass (2 of 2 items) | 28 of 30, 16 of 20 |
| Standard cells, buffers out | reported | 997,441 um2 (60,597 cells) | 750,871 um2 (44,531 cells) |
| Die area | at most 3,655,000 um2 | 3,654,566 um2 | 3,633,757 um2 |
| Starting utilization | final at most 70% | 53.7% | 47% |

The layout figures of this RTL are those of run signoff-12 in runs/signoff-12.rst and runs/runs.rst. The last layout signed off is run signoff-9's, of release 1.1's RTL.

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

- Revisions eco1 and eco2 of this RTL are not laid out. Run signoff-12 stopped eco1's layout when the base's repair stage was mended, and it was not run again. Their benches pass on this RTL, eco2's transmit run with the guard band's cases among them (Verification Plan, section 2.8). ECO 2's change script, an adder on the open map's time registers (about 59 cells beside the 54 of the wire time and 11 registers), has not run on a routed database of this RTL, so its cell count, timing and the revision's size goal are not known.
- The slot walk keeps 60,597 cells without synthesis buffers, against 44,531 for release 1.1's walk, and its standard cells take 997,441 um2 against 750,871 um2. The specification's latency needs every entry judged in every clock however many windows close together, which takes each entry's window end and its start's low 11 bits in registers (36 flip-flops an entry, 2,304 in all). Two smaller forms were weighed and not built: a queue of starts read ahead misses the 6 cycles when more entries pass its depth within its read latency, and window ends judged by low bits need a sweep of the table that cannot know eco2's lead at a cycle start. The floorplan therefore keeps the die of RTL freeze at 53.7% starting utilization, against the 46% planned at freeze.
- The start reader reads the slot table through its lookup port, ahead of the host, once for each entry in a cycle, as release 1.1's walk did. A table out of order of start, which specification 5.3 does not allow, can keep the reader behind an early start and delay its slot.
- `ctc-eco1`'s ECO size goal (signoff/pending) stays open from run signoff-9, with 465 cells added against at most 150 (407 in release 1.1). Three attempts missed it: two smaller layouts (189 and 234 cells) that were not equivalent (run eco1-1), the proved patch (runs eco1-2 and signoff-9), and nine RTL structures measured with the patch tool alone, 318 cells at best (run eco1-3). The written-script method that met the goal for eco2 has not been tried on eco1.
- `make views` and `make release` were not run on this RTL, so the integration notes give release 1.1's clock tree paths and port budgets.
- The clock balance of the base's final and repair stages lays detoured tree nets again and moves far registers on the routed database, now only below their own clock gate. The detours come from global routing of the double-width tree nets on Metal4 and Metal5, which the clock tree stage does not foresee.
- The bench holds a frame that follows another to 16 cycles after it, looser than the 5 cycles of specification 5.3, because it does not count the slots skipped after a frame; run transmit measures the 5 cycles behind closed slots and behind slots closing in turn (Verification Plan, sections 1.3 and 2.8).
