# fcal_port

fcal_port is the 2GFC arbitrated-loop initiator port engine of a dual-port storage host bus
adapter. It sits between the port's SerDes and PCS and the host DMA engine: it runs loop
initialization and arbitration, opens and closes loop circuits, keeps buffer-to-buffer
credit, frames and checks Fibre Channel frames with CRC-32, and tracks 128 exchanges
through a 48-entry active-exchange cache. It is built for sky130hd at a 79.6875 MHz core
clock, with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros in place of the withdrawn 512x32
(three receive credit buffers and one transmit frame buffer of two banks each, the exchange
table and the login context).

![fcal_port routed (run release_3): ten SRAMs in two rows, logic in the band between them](runs/release_3/layout.png)

**Status: not signed off.** `make signoff` was last run from a clean clone of commit daaaa8d
(run release_3, RTL of 04821c8; `runs/release_3.rst`). The layout built to GDS with no router
violation, DRC and LVS clean, and the core clock tree now meets its targets: insertion delay
3.359 ns against 3.5 ns, port skew 0.255 ns against 0.5 ns, every clock pin under 150 ps at
tt. The sign-off command gave SIGNOFF FAIL in that run only because the pending rows and
`runs/signoff.csv` were still release_1's. With them replaced (`signoff run --record`), a
run on the same layout gave SIGNOFF OPEN: 28 checks pass and electrical is open. The one open
item is slew and
capacitance: 2,104 pins over the 0.75 ns slew limit and 3 over their capacitance limit at ss,
on long repeater and write-data nets, after three attempts (`runs/eco_1.rst`). It stands in
`signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 04821c8 (48 cache entries). Later RTL changes need
a reason from a report, a review or a failing test. The outline that 45% starting utilization
at 1.5:1 gives is fixed with it:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 2,853.0 | 1,902.0 | 5,426,406 |
| Core | 2,792.2 | 1,857.76 | 5,187,237 |

## Targets and results

All figures are from run release_3 (`make signoff` on a clean clone of daaaa8d), except
where the run column says otherwise.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Transmit line rate (`bench_tx_frame_words`) | at most 527 words per frame | 527 | release_3, bench | daaaa8d |
| Receive line rate (`bench_rx_frame_words`) | at most 527 words per frame | 527 | release_3, bench | daaaa8d |
| Receive-buffer read (`bench_rx_read_cycles`) | at most 5 core cycles | 4 | release_3, bench | daaaa8d |
| Bench on RTL, synthesized and final netlists | pass | pass (bench 17 items, gatesim 24) | release_3 | daaaa8d |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.6% branches | release_3 | daaaa8d |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | release_3 | daaaa8d |
| Cells | about 35,000 (ceiling 70,000) | 31,063 synthesized | release_3 | daaaa8d |
| Die area (outline fixed at RTL freeze) | at most 5,426,406 um2 | 5,426,406 um2 | release_3 | daaaa8d |
| Setup, all modes and clocks (ss, extracted) | slack at least 0 | +0.209 ns | release_3 | daaaa8d |
| Hold and removal, both modes, all corners | slack at least 0 | +0.098 ns hold; removal +0.150 ns | release_3 | daaaa8d |
| Core clock insertion delay (ss, derated) | at most 3.5 ns | 3.359 ns | release_3, `make insertion-delay` | daaaa8d |
| Port skew of core_clk port registers | within 0.5 ns of the mean | 0.255 ns at ss, 0.137 at tt, 0.087 at ff | release_3 | daaaa8d |
| Clock-pin slew at tt | at most 150 ps | 147.6 ps, no pin over | release_3 | daaaa8d |
| Slew, capacitance | Liberty's and the SDC's limits | **2,104 pins over slew at ss, 3 over capacitance** (miss) | release_3 | daaaa8d |
| Static IR drop per rail | at most 3% | 0.485% (7.76 mV, 121.2 mW) | release_3 | daaaa8d |
| Routing, antennas, DRC, LVS | clean | clean: 0 router violations, 0 antenna, 0 DRC, LVS pass | release_3 | daaaa8d |
| Equivalence and crossings | proved, every crossing listed | pass | release_3 | daaaa8d |
| Scan shift through all 8 chains | every flop, every shift | see the own checks below | release_3, `make scan-shift` | daaaa8d |
| No unknown control output after reset | none | see the own checks below | release_3, `make four-state` | daaaa8d |
| No withdrawn 512x32 shape | none | none | release_3, `make check-withdrawn-final` | daaaa8d |

fcal_port is one level, so the sign-off command's flat timing is the project's flat timing
and no own flat-timing script is needed. SRAM timing rests on the kit's typical-only Liberty
with a 10% derate, and SRAM power on the specification's 6 mW a macro, so every figure that
crosses an SRAM is an estimate. `runs/` gives the tool's lines behind each figure.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`),
  integration notes (`doc/integration.rst`) and protocol models (`make model`).
- RTL of every unit, the reference model and the top-level testbench (`doc/testbench.rst`),
  passing on RTL and on both netlists, with coverage and mutants over their bars.
- Constraints for the func and shift modes, floorplan, power grid, scan chains, placement with
  the scan enable and reset trees and the read data registers at their SRAM pins, the
  project's own clock trees, routing with no overflow and no router violation, antenna
  repair, fill and GDS.
- Setup, hold and removal in every mode and corner, equivalence, crossings, structure, power,
  IR drop, DRC and LVS.
- Core clock: insertion delay 3.359 ns, port skew 0.255 ns at ss, clock-pin slew under 150 ps
  at tt (release_3). The three tree attempts are in `runs/cts_2.rst`; the last step was the
  smaller gate-copy load (`runs/eco_1.rst`).
- Placement repeats from run to run (`runs/place_6.rst`).
- CI time: 694 s on a clean clone of 79f106c with an empty `HOME` (811 s at daaaa8d).
- Hand-off views (`make views`: GDS, netlists, abstract LEF, Liberty models at three corners,
  SPEF, boundary SDCs, pin table).

Open:
- Slew over 0.75 ns at 2,104 pins and capacitance at 3 pins at ss (`signoff/pending`), on
  long repeater nets between the east tables and the west logic and on the exchange cache's
  write-data nets, which route longer than the estimates that repair works on, with about
  6,200 antenna diodes added after the last repair. Three attempts missed (`runs/eco_1.rst`):
  repair after antenna repair (EST-0104), 30% repair margins (global route overflow), and an
  ECO on the routed database, which the detailed router could not finish (DRT-1010).
- Global routing at density 0.60 needs about 20 of the router's 30 extra passes in the
  exchange cache, so a change that moves the placement must be judged at global route first.
- The 1.0 release note (`doc/release.rst`) gives release_1's figures, and the integration
  notes (`doc/integration.rst`) give release_3's clock figures and release_1's other layout
  figures (IR drop, scan chains, views).
- Two mutants survive with their reasons (`doc/testbench.rst`).
- The elasticity buffer inserts IDLE where FC-AL practice inserts the current fill word
  (`doc/design_review.rst`, raised and not changed).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the function checks
(`signoff run --only lock,design,bench,coverage,mutants`), the withdrawn-shape check, the
flow through global placement, `signoff run --early` on that database and the floorplan and
scan check, and ends with a line `ci: N passed, N failed`. On a clean clone of commit
79f106c with an empty `HOME` it gave 5 passed, 0 failed in 694 s.

| Command | What it does |
|---|---|
| `make` | function checks, synthesis, floorplan and placement, with the early sign-off run and the own checks |
| `make function` | the sign-off command's lock, design, bench, coverage and mutants checks |
| `make synth`, `make floorplan`, `make place` | the flow by stage, in `build/flow`, on 4 threads |
| `make cts`, `make global-route`, `make route`, `make finish` | clock trees, routing, fill and GDS, on 8 threads |
| `make insertion-delay`, `make insertion-corners`, `make scan-shift`, `make four-state`, `make check-withdrawn-final` | the own checks of the routed layout |
| `make tree-insertion` | insertion delay of the built clock tree, before routing |
| `make views` | the hand-off views in `build/views`, each read back |
| `make signoff` | rebuilds to GDS from a clean checkout, runs the whole sign-off command and the own checks (hours) |
| `make place-timing`, `make place-image` | placed slack per clock and a layout picture |
| `make early`, `make check-floorplan`, `make check-withdrawn` | constraints and taps, floorplan and scan targets, withdrawn SRAM shapes |
| `make model`, `make model-faults` | the Murphi models and their fault switches (outside CI) |

Tools the project needs: the `signoff` command (the project's sign-off; only its SIGNOFF
PASS counts), OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`) and KLayout,
Verilator, Icarus Verilog 12 (the Debian package iverilog, in `/usr/bin`, for the scan and
four-state simulations), Tcl, Python 3, the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros, and the Debian package rumur for `make model`. `build/` holds every
result and is rebuilt from the committed files.
