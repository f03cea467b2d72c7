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

The RTL is frozen at commit 67a36bf (runs/freeze.rst) and the base is signed
off. Both ECOs are laid out on the routed database as scripted, proved
patches and pass every sign-off check but the ECO size goal, which stands in
signoff/pending, so neither is signed off (SIGNOFF OPEN). Release 1.0 is not declared, because the release bars allow
nothing open.

| Revision | Content | State | Runs |
|---|---|---|---|
| `base` | the frozen RTL | **SIGNOFF PASS**, own checks pass; repeats exactly from an empty build folder | clean-1, signoff-6 |
| `eco1` | hold timeout (specification, section 9) | every sign-off check and own check passes but the ECO size goal (406 cells against 150), which stands open; equivalence proved at sign-off | eco1-2 |
| `eco2` | eco1 and the transmit guard band (specification, section 10) | every sign-off check and own check passes but the ECO size goal (252 cells against 150), which stands open; hand-off views built | eco2-1 |

`make signoff` builds and signs off `base`, `eco1` and `eco2` in turn, each
through its own stages and own checks, and fails if any fails. The base's
figures below come from runs clean-1 and signoff-6 on commit 67a36bf's RTL,
unless a row says otherwise.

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
| Router markers, antennas | 0 | 0, 0 | clean-1 |
| Scan | 16 chains, balanced by clock | 14 of 525 or 526 flops on clk_core, 2 of 304 on clk_host; shift simulation passes | signoff-6 (own check) |
| Four-state reset | no unknown output | 21 outputs known after reset | signoff-6 (own check) |
| Utilization | starting, final at most 70% | 46.0%, 55.8% | signoff-6 |
| Die area | at most 3,655,000 um2 | 3,654,566 um2 (2,340.96 x 1,561.14 um) | clean-1 |
| TopMetal2 shapes | none | none | signoff-6 (own check) |
| Cells | about 31,000 (estimate) | 42,565 without synthesis buffers | synth-1 |
| ECO 1 size | at most 150 added, 400 moved | 406 added, 3 moved | eco1-2 |
| ECO 2 size | at most 150 added, 400 moved | 252 added, 2 moved | eco2-1 |
| ECO timing, setup and hold | WNS 0 | eco1 +0.016/+0.037 ns, eco2 +0.104/+0.037 ns | eco1-2, eco2-1 |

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
| `make ci` | what CI runs: the function checks with coverage and mutants beside the flow through placement, the placed-design check and `signoff run --early` |
| `make bench` | `signoff run` of lock, design and bench |
| `make function` | the same with coverage and mutants |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement in build/flow/base |
| `make place-check` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make gds` | clock tree, routing, final database and GDS after placement |
| `make signoff` | every revision in turn: its flow to GDS, the whole `signoff run` and the own checks (hours) |
| `make REVISION=eco1 patch` | the patched sources, the functional patch and repair on the revision before, and the GDS |
| `make views` | GDS, abstract LEF, Liberty at three corners, netlist, SPEF by corner and SDC by mode of `base` and `eco2` in build/views/ |
| `make release` | `signoff run --release` on `base` and `eco2` |
| `make formal` | the SBY proofs and runs on surviving mutants, outside CI |
| `make antenna-rounds-test` | two forced antenna rounds on a copy of the base's repair stage |
| `make clock-check`, `utilization-check`, `gds-check`, `scan-check`, `xcheck` | the own checks one by one |
| `make eco` | the repair stage on the routed database and its GDS |
| `make model` | the Murphi model checks, outside CI |

The test command of CI is `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ctc` |
| `tb/`, `model/` | top-level testbench and its reference model; `model/murphi/` holds the Murphi models |
| `checks/` | scan-shift and four-state simulations of the final netlist |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO patch tool, and the make rules |
| `eco/` | the RTL, model and bench patches of the two ECOs, applied in order to a copy |
| `formal/` | SBY proofs that four surviving mutants leave their units' ports unchanged, and runs that show three others change them |
| `signoff/` | sign-off configuration, the locked limits, the IR-drop feed points and the pending list |
| `doc/` | specification, interface, implementation, integration notes, verification plan, design review and model-checking record |
| `runs/` | run table, run records, layout pictures and the recorded sign-off figures |

## Open items

- Release 1.0 is not declared: the release bars allow nothing open, and the ECO size goal is open on both revisions.
- ECO size (signoff/pending): eco1 adds 406 cells and eco2 252 against at most 150 each. For eco1, two RTL structures and four patch methods were tried; the two smaller layouts (189 and 234 cells) were not equivalent, and the proved patch needs 64 gates for the merge-data clear, 64 buffers for fanout and long connections, and plain copies of the host hold-off cones (run records eco1-1 and eco1-2, implementation section 13.5).
- The eco1 patch stage was finished by hand from its fifth antenna round with the committed scripts, and its stamps were renewed without a rebuild when the patch tool changed (its eco1 patch is byte-identical). A rebuild of both revisions from an empty build folder has not been run.
- Mutants 92, 103 and 104 change timing only, at ports where the specification gives no cycle or bandwidth figure, and stay listed misses; 15, 17, 27 and 108 are proved equivalent (Verification Plan, section 2.3). Revision eco1's RTL adds survivor 28 (the offset table's host grant not blocked by an engine write), which no test kills yet.
- The cell count, 42,565 against an estimate of 31,000.
- The plan's extra clock-trunk taps are not built; one tap meets the insertion and skew limits.
