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

## Status and Release 1.1

Release 1.1 is `ctc-base` and `ctc-eco2` at commit 2783ee3, as `make
signoff` built them from a fresh clone with an empty build folder in run
eco2-4. Both are signed off:

- `ctc-base`: SIGNOFF PASS, every own check passes, `--release` passes. Its
  layout is byte-identical to that of release 1.0.
- `ctc-eco2`: SIGNOFF PASS with 112 cells added against at most 150, every
  own check passes, `--release` passes. ECO 2 is now a written gate-level
  change script on eco1's routed database (eco/guard_band_cells.tcl;
  implementation, section 13.6) in place of the patch tool's 260 cells. Its
  RTL, model and bench are those of release 1.0.
- `ctc-eco1`, the revision between them, is as in release 1.0 and stays
  SIGNOFF OPEN on the ECO size goal (407 cells added).

Release 1.0 (`ctc-base` and `ctc-eco2` at commit 7e7d31e, run signoff-7)
stays buildable from its commit; its eco2 layout is superseded. The RTL of
the base is frozen at commit 67a36bf (runs/freeze.rst).

| Revision | Content | State | Runs |
|---|---|---|---|
| `base` | the frozen RTL | **SIGNOFF PASS**, own checks pass, `--release` passes; repeats exactly from an empty build folder | eco2-4 (also signoff-7, clean-2, clean-1, signoff-6) |
| `eco1` | hold timeout (specification, section 9) | SIGNOFF OPEN: every check passes but the ECO size goal (407 cells against 150); equivalence proved at sign-off | eco2-4, signoff-7 |
| `eco2` | eco1 and the transmit guard band (specification, section 10) | **SIGNOFF PASS**, own checks pass, `--release` passes; 112 cells added; hand-off views built | eco2-4 |

The base's figures below come from runs signoff-7, clean-2 and signoff-6
on commit 67a36bf's RTL, unless a row says otherwise. Its layout and
figures are the same in all three and in run eco2-4.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Refresh of 64 stations and 8 KB, even split | at most 1,400 cycles | 1,181 | signoff-6, run `workload` |
| Refresh with all stations on one port | reported | 2,179 | signoff-6, run `one_port` |
| Bench runs | all pass, under 40 s | 12 of 12 pass | signoff-6 |
| Line and branch coverage | at least 90% | 99.29%, 99.05% | signoff-6 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff-6 |
| Setup, both modes, slow corner | WNS 0 | +0.070 ns | signoff-6 |
| Hold, both modes, fast corner | WNS 0 | +0.045 ns | signoff-6 |
| Slew and capacitance | Liberty limits | none over | signoff-6 |
| clk_core insertion and skew, every corner and mode | 2.7 ns, 0.6 ns | slow 2.448/0.563, typical 1.635/0.431, fast 1.178/0.346 ns | signoff-6 (own check) |
| Static IR drop, each rail | 3% | VDD 0.11%, VSS 0.09% | signoff-6 |
| DRC and LVS by the kit's decks | clean | clean | signoff-6 |
| Power, workload at typical corner | reported | 69.7 mW | signoff-6 |
| Router markers, antennas | 0 | 0, 0 | clean-2 |
| Scan | 16 chains, balanced by clock | 14 of 525 or 526 flops on clk_core, 2 of 304 on clk_host; shift simulation passes | signoff-7 (own check) |
| Four-state reset | no unknown output | 21 outputs known after reset | signoff-6 (own check) |
| Utilization | starting, final at most 70% | 46.0%, 55.8% | signoff-6 |
| Die area | at most 3,655,000 um2 | 3,654,566 um2 (2,340.96 x 1,561.14 um) | clean-2 |
| TopMetal2 shapes | none | none | signoff-6 (own check) |
| Cells | about 31,000 (estimate) | 42,565 without synthesis buffers | synth-1 |

The table below gives the figures of the two ECO revisions from run
eco2-4. eco1's are those of run signoff-7, whose layout it repeats.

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

- `ctc-eco1` is not signed off: the ECO size goal (signoff/pending) is open, with 407 cells added against at most 150 (run signoff-7). Three attempts missed it: two smaller layouts (189 and 234 cells) that were not equivalent (run eco1-1), the proved patch (run eco1-2), and nine RTL structures measured with the patch tool alone, 318 cells at best (run eco1-3). About 200 cells of every eco1 form are fixed by the change: the clear of the 64 merge-data bits, the buffers of the 59 mask pins and of the new registers, and the registers. The written-script method that met the goal for eco2 (run eco2-4) has not been tried on eco1, whose layout stays that of release 1.0.
- eco2's repair stage leaves setup repair out: below its margin of 0.1 ns it sized and swapped pins on eco1's paths, and the routes of the swapped pins left one of them at -0.001 ns in a trial (run eco2-4). eco1's inherited paths therefore stay where the patch leaves them, the worst at +0.065 ns (u_offset_table.u_sram.din[59], +0.079 ns in eco1).
- eco/guard_band_cells.tcl names eco1's start and skip gates by their instance names in its routed database. It checks by query that both read one net whose cone is the 26 remaining-window registers, and fails otherwise, but an eco1 rebuilt with other names would need the names changed.
- eco2's scan stitching moves 21 registers between neighbouring chains to keep the clk_core chains at 527, so 68 scan links differ from eco1's; the scan check and sign-off pass on them.
- Mutants 93, 105 and 106 change timing only, at ports where the specification gives no cycle or bandwidth figure, and stay listed misses; 8, 16, 27 and 111 are proved equivalent, 16 only when the two ports do not offer a record in the same cycle (Verification Plan, section 2.3).
- The cell count, 42,565 against an estimate of 31,000.
- The plan's extra clock-trunk taps are not built; one tap meets the insertion and skew limits.
