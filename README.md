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

The RTL is frozen at commit 67a36bf (runs/freeze.rst). `make signoff`
builds the frozen RTL to a routed database, repairs the last misses on it
(the stage `6_1_eco`), writes its GDS and netlist, runs the whole `signoff
run` in both modes, `func` and `shift`, at the slow, typical and fast
corners, and then the project's own checks. In run signoff-5, at commit
6861e2f, it ended **SIGNOFF PASS** with every own check passing, and the
pending list is empty. The two ECOs have not been started.

The figures below come from runs route-5 and signoff-5 on commit 67a36bf's
RTL unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Refresh of 64 stations and 8 KB, even split | at most 1,400 cycles | 1,181 | signoff-5, run `workload` |
| Refresh with all stations on one port | reported | 2,179 | signoff-5, run `one_port` |
| Bench runs | all pass, under 40 s | all pass | signoff-5 |
| Line and branch coverage | at least 90% | 99.29%, 99.05% | coverage group with `-v` at commit 6861e2f |
| Mutants caught | 26 of 30, 14 of 20 | pass; 27 of 30, 17 of 20 in signoff-2 | signoff-5 |
| Setup, both modes, slow corner | WNS 0 | +0.070 ns | signoff-5 |
| Hold, both modes, fast corner | WNS 0 | +0.045 ns | signoff-5 |
| Slew and capacitance | Liberty limits | none over | signoff-5 |
| clk_core insertion and skew, slow corner | 2.7 ns, 0.6 ns | 2.448 ns, 0.563 ns (own script, extracted) | signoff-5 |
| Static IR drop, each rail | 3% | VDD 0.11%, VSS 0.09% | signoff-5 |
| DRC and LVS by the kit's decks | clean | clean | signoff-5 |
| Power, workload at typical corner | reported | 69.7 mW | signoff-5 |
| Router markers, antennas | 0 | 0, 0 | route-5 |
| Scan | 16 chains, balanced by clock | 14 of 525 or 526 flops on clk_core, 2 of 304 on clk_host; shift simulation passes | signoff-5 |
| Four-state reset | no unknown output | 21 outputs known after reset | signoff-5 |
| Utilization | starting, final at most 70% | 46.0%, 55.8% | signoff-5 |
| Outline | 3:2 | die 2,340.96 x 1,561.14 um, core 2,305.44 x 1,523.34 um | route-4 |
| TopMetal2 shapes | none | none | signoff-5 |
| Cells | about 31,000 (estimate) | 42,565 without synthesis buffers | synth-1 |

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
| `make signoff` | the flow to GDS through the repair stage, the whole `signoff run` and the own checks (hours) |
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configuration, the locked limits, the IR-drop feed points and the pending list |
| `doc/` | specification, interface, implementation, verification plan, design review and model-checking record |
| `runs/` | run table, run records, layout pictures and the recorded sign-off figures |

## Open items

- The two ECOs (hold timeout, transmit guard band) and their sign-off.
- The cell count, 42,565 against an estimate of 31,000.
- Seven surviving mutants that change nothing the specification defines at the ports, by the reasoning in the Pingyao-CTC Verification Plan, section 2.3.
- The plan's extra clock-trunk taps are not built; one tap meets the insertion and skew limits.
- The repair stage supports one antenna round after its routing; a second would need another session, and the stage fails instead (run record route-5).
