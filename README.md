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

No revision of this RTL is signed off yet. Its layout is run signoff-8:

- The first base layout met timing (setup +0.261 ns, hold +0.060 ns at
  sign-off) and passed 25 check groups of `signoff run`, but its die of
  3,707,500 um2 broke the die-area goal of 3,655,000 um2, and DRC, LVS and
  IR drop were not judged (no GDS was built, and the IR feed points were
  those of the old grid). The floorplan now starts at 47% utilization,
  which gives a die of 3,633,757 um2, and the feed points are written
  again. The second base layout, at commit f919101, ended at setup
  +0.269 ns and hold +0.030 ns in the flow. Its `signoff run` passed every
  group that had ended at this commit (LVS, IR, equiv, slack, gatesim,
  mutants among them) but electrical: the clk_host tree's root buffer
  clkbuf_0_clk_host drives 16 loads against the fanout limit of 8. DRC and
  the own checks had not ended.
- ECO 1's patch stage stops on the new base: the patch tool refutes
  u_host_port.held[1:0], u_host_port.s1_valid and
  u_offset_table.u_sram.mem_enable even as plain copies of eco1's logic
  (runs/signoff-8.rst). ECO 2 is built on eco1's database, so neither ECO
  revision has a layout of this RTL.

Release 1.1 (`ctc-base` and `ctc-eco2` at commit 2783ee3, run eco2-4)
stays the last signed-off release and buildable from its commit, with the
seven faults above. ECO 2's change script of release 1.1, which names
eco1's start and skip gates by their instance names in that layout, runs at
that commit; eco/guard_band_cells.tcl now finds them by structure. The
figures below are those of release 1.1 unless a row names run signoff-8.

Release 1.0 (`ctc-base` and `ctc-eco2` at commit 7e7d31e, run signoff-7)
stays buildable from its commit; its eco2 layout is superseded. The RTL of
the base is frozen at commit 67a36bf (runs/freeze.rst).

The table below gives release 1.1's revisions.

| Revision | Content | State | Runs |
|---|---|---|---|
| `base` | the frozen RTL | **SIGNOFF PASS**, own checks pass, `--release` passes; repeats exactly from an empty build folder | eco2-4 (also signoff-7, clean-2, clean-1, signoff-6) |
| `eco1` | hold timeout (specification, section 9) | SIGNOFF OPEN: every check passes but the ECO size goal (407 cells against 150); equivalence proved at sign-off | eco2-4, signoff-7 |
| `eco2` | eco1 and the transmit guard band (specification, section 10) | **SIGNOFF PASS**, own checks pass, `--release` passes; 112 cells added; hand-off views built | eco2-4 |

The base's figures below come from runs signoff-7, clean-2 and signoff-6
on commit 67a36bf's RTL, release 1.1's, unless a row says otherwise. Its
layout and figures are the same in all three and in run eco2-4. The last
column gives the mended RTL's first base layout (run signoff-8, commits
99a2d31 to 76a01a5, at 46% starting utilization), whose `signoff run`
failed on the die-area goal and did not judge DRC, LVS and IR drop.

| Target | Limit | Measured | Run | signoff-8, first base layout |
|---|---|---|---|---|
| Refresh of 64 stations and 8 KB, even split | at most 1,400 cycles | 1,181 | signoff-6, run `workload` | 1,181 |
| Refresh with all stations on one port | reported | 2,179 | signoff-6, run `one_port` | 2,179 |
| Bench runs | all pass, under 40 s | 12 of 12 pass | signoff-6 | 12 of 12 pass |
| Line and branch coverage | at least 90% | 99.29%, 99.05% | signoff-6 | 99.32%, 99.20% |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff-6 | 27 of 30, 16 of 20 |
| Setup, both modes, slow corner | WNS 0 | +0.070 ns | signoff-6 | +0.261 ns |
| Hold, both modes, fast corner | WNS 0 | +0.045 ns | signoff-6 | +0.060 ns |
| Slew and capacitance | Liberty limits | none over | signoff-6 | none over |
| clk_core insertion and skew, every corner and mode | 2.7 ns, 0.6 ns | slow 2.448/0.563, typical 1.635/0.431, fast 1.178/0.346 ns | signoff-6 (own check) | slow 2.317/0.491, typical 1.535/0.366, fast 1.098/0.292 ns (own check passes) |
| Static IR drop, each rail | 3% | VDD 0.11%, VSS 0.09% | signoff-6 | not judged (feed points of the old grid) |
| DRC and LVS by the kit's decks | clean | clean | signoff-6 | not judged (no GDS built) |
| Power, workload at typical corner | reported | 69.7 mW | signoff-6 | 72.1 mW |
| Router markers, antennas | 0 | 0, 0 | clean-2 | 0, 0 |
| Scan | 16 chains, balanced by clock | 14 of 525 or 526 flops on clk_core, 2 of 304 on clk_host; shift simulation passes | signoff-7 (own check) | own check not run |
| Four-state reset | no unknown output | 21 outputs known after reset | signoff-6 (own check) | own check not run |
| Utilization | starting, final at most 70% | 46.0%, 55.8% | signoff-6 | 46.0%, 56.0% |
| Die area | at most 3,655,000 um2 | 3,654,566 um2 (2,340.96 x 1,561.14 um) | clean-2 | **3,707,530 um2** (fails; 3,633,757 at 47%) |
| TopMetal2 shapes | none | none | signoff-6 (own check) | own check not run |
| Cells | about 31,000 (estimate) | 42,565 without synthesis buffers | synth-1 | 44,531 without synthesis buffers |

The table below gives the figures of release 1.1's two ECO revisions from
run eco2-4. eco1's are those of run signoff-7, whose layout it repeats.

| Target | Limit | eco1 | eco2 |
|---|---|---|---|
| Cells added, moved | at most 150, 400 | **407**, 5 (open) | 112, 0 |
| Cells removed, resized | reported | 109, 15 | 13, 0 |
| Equivalence with the revision's RTL | proved | proved | proved |
| Frozen pins, outline, clock tree, TopMetal1 | unchanged | unchanged | unchanged |
| Setup, slow corner; hold, fast corner | WNS 0 | +0.079 ns, +0.033 ns | +0.065 ns, +0.036 ns |
| Bench runs, refresh cycles | all pass, at most 1,400 | 12 of 12, 1,181 | 12 of 12, 1,181 |
| Line and branch coverage | at least 90% | 99.18%, 98.95% | 99.19%, 98.95% |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 |
| DRC, LVS, antennas, router markers | clean | clean | clean |
| Static IR drop | 3% | 0.11% | 0.11% |
| Power, workload | reported | 69.8 mW | 69.9 mW |
| clk_core insertion and skew, slow | 2.7 ns, 0.6 ns | 2.435/0.555 ns | 2.435/0.555 ns |
| Utilization, final | at most 70% | 55.9% | 55.9% |
| Scan | 16 chains, balanced by clock | 16, clk_core chains of 526 or 527 | 16, clk_core chains of 527 |

The cell count is 37% over the estimate at either refresh width, so
`REFRESH_WIDTH` stays at 64 (run record synth-1).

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

- No layout of the mended RTL is signed off yet (run signoff-8). The second base layout fails the fanout limit at the clk_host tree's root buffer (16 loads against 8), which the clock tree stage does not split; its DRC and own checks had not ended at this commit.
- ECO 1's patch stage stops on the mended base: the patch tool (flow/eco_patch.py) refutes u_host_port.held[1:0], u_host_port.s1_valid and u_offset_table.u_sram.mem_enable even as plain copies of eco1's logic, with a counterexample in which core_ready is set while the link memory's clearing registers are set too, a state that the design never reaches. The cause is not found yet, so neither ECO revision has a layout of this RTL.
- `ctc-eco1` of release 1.1 is not signed off: the ECO size goal (signoff/pending) is open, with 407 cells added against at most 150 (run signoff-7). Three attempts missed it: two smaller layouts (189 and 234 cells) that were not equivalent (run eco1-1), the proved patch (run eco1-2), and nine RTL structures measured with the patch tool alone, 318 cells at best (run eco1-3). About 200 cells of every eco1 form are fixed by the change: the clear of the 64 merge-data bits, the buffers of the 59 mask pins and of the new registers, and the registers. The written-script method that met the goal for eco2 (run eco2-4) has not been tried on eco1.
- eco/guard_band_cells.tcl finds the window test by structure and takes one of the two shapes seen so far; on the first base layout of run signoff-8 it added 113 cells and removed 18. It has not run on an eco1 database of the mended RTL.
- In release 1.1, eco2's repair stage leaves setup repair out: below its margin of 0.1 ns it sized and swapped pins on eco1's paths, and the routes of the swapped pins left one of them at -0.001 ns in a trial (run eco2-4).
- The 6-cycle slot latency of specification 5.3 holds when no slot ahead is skipped after it falls due; each such skip adds one cycle (3 + k cycles measured for k slots skipped at one start). A serial walk cannot skip several due slots in one cycle, and the guard band skips a slot whose window can never hold the frame before it falls due.
- The bench holds a frame that follows another to 16 cycles after it, looser than the 5 cycles and one a skipped slot of specification 5.3, because it does not count the slots skipped after a frame (Verification Plan, section 1.3).
- The reset mend relies on a margin of one clk_core cycle: the core side's clear reaches rd_valid through two synchronizer stages, the host side's pointer reset through three. The reset pins are bounded to 8.695 ns, so the margin holds unless the two reset paths differ by a whole cycle.
- Mutants 93, 105 and 106 change timing only, at ports where the specification gives no cycle or bandwidth figure, and stay listed misses; 8, 16, 27 and 111 are proved equivalent, 16 only when the two ports do not offer a record in the same cycle (Verification Plan, section 2.3).
- The cell count, 44,531 without synthesis buffers against an estimate of 31,000.
- The plan's extra clock-trunk taps are not built; one tap meets the insertion and skew limits.
