# Pingyao-CTC

Pingyao-CTC is the CC-Link IE TSN cyclic transmission controller of a
two-port industrial slave chip. It takes cyclic and configuration frames from
the MAC's two port buffers, refreshes every station's RY bits and RWw words
into the back copy of link memory, sends our own RX and RWr data in the
configured transmit slots, keeps gPTP local time with a PI servo, and gives a
host on its own clock access to the front receive copy and the back transmit
copy. It is one flat level, `ctc`, in IHP SG13G2 at 115 MHz with eight SRAM
macros.

![Routed layout, run route-1](runs/route-1.png)

## Status

The RTL, testbench, reference model, constraints and the flow through
placement are complete at full size, and a first routed database with its GDS
exists (run route-1). The block is **not signed off**: the routed database
misses setup by 1.28 ns after extraction, `signoff run` has not been run
whole, and the two ECOs have not been started.
The figures below come from commit d11f4eb unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Refresh of 64 stations and 8 KB, even split | at most 1,400 cycles | 1,181 | function-2, run `workload` |
| Refresh with all stations on one port | reported | 2,179 | function-2, run `one_port` |
| Bench runs | all pass, under 40 s | 12 of 12, 4.5 s of simulation | function-2 |
| Line and branch coverage | at least 90% | 99.29%, 99.05% | function-2 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | function-2 |
| Placed setup, func, slow corner | WNS no worse than -0.43 ns | -0.034 ns | place-2 |
| Placed hold, func, fast corner | after the clock tree | -0.273 ns before repair | place-2 |
| Starting utilization | 46% | 46.0% at floorplan | place-2 |
| Outline | 3:2 | die 2,340.96 x 1,561.14 um, core 2,305.44 x 1,523.34 um | place-2 |
| Cells | about 31,000 (estimate) | 42,565 without synthesis buffers | synth-1 |
| clk_core insertion and skew | 2.7 ns, 0.6 ns | 2.618 ns, 0.441 ns (own script, after the tree) | route-1 |
| Routed setup, func, slow corner | WNS 0 | -1.277 ns, extracted by OpenRCX | route-1 |
| Routed hold, func, fast corner | WNS 0 | -0.046 ns | route-1 |
| Router violations, antennas | 0 | 0, 0 | route-1 |
| Static IR drop | 3% per rail | not yet analysed | |
| DRC and LVS by the kit's decks | clean | not yet run | |

The cell count is 37% over the estimate at either refresh width, so
`REFRESH_WIDTH` stays at 64 (run record synth-1).

## Tools

The project needs the tools installed on the `chip` machine: the sign-off
command `signoff`, which is the project's sign-off, Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs `rumur`, which it installs from Debian's packages.

## Commands

| Command | What it does |
|---|---|
| `make ci` | what CI runs: the function checks beside the flow through placement, the placed-design check and `signoff run --early` |
| `make bench` | `signoff run` of lock, design and bench |
| `make function` | the same with mutants |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement in build/flow/base |
| `make place-check` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi model checks, outside CI |
| `make gds` | clock tree, routing, final database and GDS after placement |
| `make signoff` | the whole sign-off run (needs the routed database) |

The test command of CI is `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ctc` |
| `tb/`, `model/` | top-level testbench and its reference model; `model/murphi/` holds the Murphi models |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, implementation, verification plan, design review and model-checking record |
| `runs/` | run table, run records and layout pictures |

## Open items

- Setup closure of the routed base. Run route-3 (flow of the commit after 11436d5, build folder not committed, record still to be written) read -0.028 ns setup and -0.013 ns hold by `signoff`, with 3 slew and 4 capacitance pins over, 0 router markers, 0 antennas and the kit's DRC passing; it needs a repair round on the routed database. The whole `signoff run` is still to be made.
- Hold after routing (-0.046 ns) and slew violations of the routed base.
- The two ECOs (hold timeout, transmit guard band) and their sign-off.
- The cell count, 42,565 against an estimate of 31,000.
- Seven surviving mutants that change nothing the specification defines at the ports, by the reasoning in the Pingyao-CTC Verification Plan, section 2.3.
