# fcal_port

fcal_port is the 2GFC arbitrated-loop initiator port engine of a dual-port storage host bus
adapter. It sits between the port's SerDes and PCS and the host DMA engine: it runs loop
initialization and arbitration, opens and closes loop circuits, keeps buffer-to-buffer
credit, frames and checks Fibre Channel frames with CRC-32, and tracks 128 exchanges
through a 48-entry active-exchange cache. It is built for sky130hd at a 79.6875 MHz core
clock, with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros in place of the withdrawn 512x32
(three receive credit buffers and one transmit frame buffer of two banks each, the exchange
table and the login context).

![fcal_port routed (run release_1): ten SRAMs in two rows, logic in the band between them](runs/release_1/layout.png)

**Status: not signed off.** `make signoff` was run once from a clean clone (run release_1,
files of commit bb04756, RTL of 04821c8; `runs/release_1.rst`). The layout built to GDS with
no router violation, DRC and LVS clean, and the sign-off command gave SIGNOFF FAIL: 25 checks
pass, and slack, clocks, record and electrical do not. Slack and record failed on route_2's
pending rows and figures, which `signoff/pending` and `runs/signoff.csv` now replace; with them
a `signoff run --record` on the same layout gave SIGNOFF OPEN (26 passed; clocks and
electrical open). `signoff run --release` cannot pass while items stay open, and gave SIGNOFF
FAIL on clocks, electrical and the old record. The open items are the core clock
insertion delay (4.051 ns against 3.5 ns), core_clk port skew (0.739 ns against 0.5 ns),
clock-pin slew at three pins at tt, and slew and capacitance on long routes in the exchange
cache. Each stands in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen at commit 04821c8 (48 cache entries). Later RTL changes need
a reason from a report, a review or a failing test. The outline that 45% starting utilization
at 1.5:1 gives is fixed with it:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 2,853.0 | 1,902.0 | 5,426,406 |
| Core | 2,792.2 | 1,857.76 | 5,187,237 |

## Targets and results

All figures are from run release_1 (`make signoff` on a clean clone, flow files of bb04756),
except where the run column says otherwise.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Transmit line rate (`bench_tx_frame_words`) | at most 527 words per frame | 527 | release_1, bench | bb04756 |
| Receive line rate (`bench_rx_frame_words`) | at most 527 words per frame | 527 | release_1, bench | bb04756 |
| Receive-buffer read (`bench_rx_read_cycles`) | at most 5 core cycles | 4 | release_1, bench | bb04756 |
| Bench on RTL, synthesized and final netlists | pass | pass (bench 17 items, gatesim 24) | release_1 | bb04756 |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.6% branches | release_1 | bb04756 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | release_1 | bb04756 |
| Cells | about 35,000 (ceiling 70,000) | 31,063 synthesized | release_1 | bb04756 |
| Die area (outline fixed at RTL freeze) | at most 5,426,406 um2 | 5,426,406 um2 | release_1 | bb04756 |
| Setup, all modes and clocks (ss, extracted) | slack at least 0 | +0.409 ns | release_1 | bb04756 |
| Hold and removal, both modes, all corners | slack at least 0 | +0.080 ns hold; removal +0.445 ns | release_1 | bb04756 |
| Core clock insertion delay (ss, derated) | at most 3.5 ns | **4.051 ns** (miss) | release_1, `make insertion-delay` | bb04756 |
| Port skew of core_clk port registers | within 0.5 ns of the mean | **0.739 ns at ss** (miss), pass at tt and ff | release_1 | bb04756 |
| Clock-pin slew at tt | at most 150 ps | **161 ps at 3 of 9,276 pins** (miss) | release_1 | bb04756 |
| Slew, capacitance | Liberty's and the SDC's limits | **2,383 pins over slew at ss, 2 over capacitance** (miss) | release_1 | bb04756 |
| Static IR drop per rail | at most 3% | 0.48% (7.75 mV, 120.8 mW) | release_1 | bb04756 |
| Routing, antennas, DRC, LVS | clean | clean: 0 router violations, 0 antenna, 0 DRC, LVS pass | release_1 | bb04756 |
| Equivalence and crossings | proved, every crossing listed | pass | release_1 | bb04756 |
| Scan shift through all 8 chains | every flop, every shift | pass, 2,848 shifts | release_1, `make scan-shift` | bb04756 |
| No unknown control output after reset | none | none | release_1, `make four-state` | bb04756 |
| No withdrawn 512x32 shape | none | none | release_1, `make check-withdrawn-final` | bb04756 |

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
- CI time: 777 s on a clean clone (`runs/place_5.rst`).
- Hand-off views (`make views`: GDS, netlists, abstract LEF, Liberty models at three corners,
  SPEF, boundary SDCs, pin table).

Open (each in `signoff/pending`):
- Core clock insertion delay, 4.051 ns against 3.5 ns after three attempts (tree structure,
  placement density, clock entry; `runs/cts_2.rst`). The tree reads about 3.3 ns before
  routing; its top nets are sized by capacitance only, and their routed resistance slows the
  next stage (`runs/route_3.rst`).
- core_clk port skew of 0.739 ns at ss, from the same branch imbalance, and three clock pins
  at 161 ps at tt.
- Slew over 0.75 ns at 2,383 pins and capacitance at 2 pins, on the exchange cache's
  write-data nets and other nets routed far from their placement, after about 6,400 antenna
  diodes added behind the last design repair.
- Two mutants survive with their reasons (`doc/testbench.rst`).
- The elasticity buffer inserts IDLE where FC-AL practice inserts the current fill word
  (`doc/design_review.rst`, raised and not changed).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the function checks
(`signoff run --only lock,design,bench,coverage,mutants`), the withdrawn-shape check, the
flow through global placement, `signoff run --early` on that database and the floorplan and
scan check, and ends with a line `ci: N passed, N failed`. On a clean clone of commit
86851d4 with an empty `HOME` it gave 5 passed, 0 failed in 777 s (`runs/place_5.rst`).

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
