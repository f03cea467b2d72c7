# Pingyao-CTC

Pingyao-CTC is the CC-Link IE TSN cyclic transmission controller of a
two-port industrial slave chip. It takes cyclic and configuration frames from
the MAC's two port buffers, refreshes every station's RY bits and RWw words
into the back copy of link memory, sends our own RX and RWr data in the
configured transmit slots, keeps gPTP local time with a PI servo, and gives a
host on its own clock access to the front receive copy and the back transmit
copy. It is one flat level, `ctc`, in IHP SG13G2 at 115 MHz with eight SRAM
macros.

![Routed layout, run route-4](runs/route-4.png)

## Status

The RTL is frozen at commit 67a36bf (runs/freeze.rst), and `make signoff`
builds the frozen RTL to a routed database and GDS and runs the whole
`signoff run` in both modes, `func` and `shift`, at the slow, typical and
fast corners, followed by the project's own checks. The block is **not
signed off**: in run signoff-2 only setup, slew and capacitance fail, on
three detoured host read nets, and these misses stand on the pending list
(signoff/pending). Run signoff-3 repeated it with that list and found them
open, but its coverage build stopped once in the bench (see the open items),
so it ended SIGNOFF FAIL. Every other group passes, among them equivalence,
crossings, gate simulation, LVS, DRC, antennas, power and IR drop, and every
own check passes. The repair stage on the routed database that clears those
misses still leaves two clock nets open after routing, so it is not part of
`make signoff` yet. The two ECOs have not been started.

The figures below come from runs route-4 and signoff-2 on commit 67a36bf's
RTL unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Refresh of 64 stations and 8 KB, even split | at most 1,400 cycles | 1,181 | signoff-2, run `workload` |
| Refresh with all stations on one port | reported | 2,179 | signoff-2, run `one_port` |
| Bench runs | all pass, under 40 s | 12 of 12 | signoff-2 |
| Line and branch coverage | at least 90% | 99.29%, 99.05% | signoff-2 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff-2 |
| Setup, func, slow corner | WNS 0 | -0.762 ns, 7 of 16,700 endpoints | signoff-2 |
| Hold, both modes, fast corner | WNS 0 | +0.049 ns | signoff-2 |
| Slew and capacitance | Liberty limits | 6 pins over slew, 3 drivers over capacitance | signoff-2 |
| clk_core insertion and skew, slow corner | 2.7 ns, 0.6 ns | 2.449 ns, 0.556 ns (own script, extracted) | route-4 |
| Static IR drop, each rail | 3% | VDD 0.11%, VSS 0.09% | signoff-2 |
| DRC and LVS by the kit's decks | clean | clean | signoff-2 |
| Power, workload at typical corner | reported | 69.7 mW | signoff-2 |
| Router markers, antennas | 0 | 0, 0 | route-4 |
| Scan | 16 chains, balanced by clock | 14 of 525 or 526 flops on clk_core, 2 of 304 on clk_host; shift simulation passes | route-4 |
| Four-state reset | no unknown output | 21 outputs known after reset | route-4 |
| Utilization | starting, final at most 70% | 46.0%, 55.8% | route-4 |
| Outline | 3:2 | die 2,340.96 x 1,561.14 um, core 2,305.44 x 1,523.34 um | route-4 |
| TopMetal2 shapes | none | none | route-4 |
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
| `make signoff` | the flow to GDS, the whole `signoff run` and the own checks (hours) |
| `make clock-check`, `utilization-check`, `gds-check`, `scan-check`, `xcheck` | the own checks one by one |
| `make eco` | the repair stage on the routed database (still leaves two nets open) |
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

- Setup (-0.762 ns at 7 endpoints), slew and capacitance on the host read path from the link memory to the response FIFO, whose nets cross a macro row by a detour on minimum-size buffers (runs route-4, signoff-2). Upsizing three buffers clears all of it before routing.
- The repair stage on the routed database (`make eco`) leaves two double-width clock nets open after routing, in five trials (run route-4).
- The bench's host monitor stopped once on a null transaction handle in the coverage build (run signoff-3) and passed on a rerun; the cause is not found (Pingyao-CTC Verification Plan, section 2.5). A pending row would fail every run in which coverage passes, so it is listed here.
- The two ECOs (hold timeout, transmit guard band) and their sign-off.
- The cell count, 42,565 against an estimate of 31,000.
- Seven surviving mutants that change nothing the specification defines at the ports, by the reasoning in the Pingyao-CTC Verification Plan, section 2.3.
- The plan's extra clock-trunk taps are not built; one tap meets the insertion and skew limits.
