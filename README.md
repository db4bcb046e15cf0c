# fcal_port

fcal_port is the 2GFC arbitrated-loop initiator port engine of a dual-port storage host bus
adapter. It sits between the port's SerDes and PCS and the host DMA engine: it runs loop
initialization and arbitration, opens and closes loop circuits, keeps buffer-to-buffer
credit, frames and checks Fibre Channel frames with CRC-32, and tracks 128 exchanges
through a 48-entry active-exchange cache. It is built for sky130hd at a 79.6875 MHz core
clock, with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros in place of the withdrawn 512x32
(three receive credit buffers and one transmit frame buffer of two banks each, the exchange
table and the login context).

![fcal_port routed (run release_4): ten SRAMs in two rows, logic in the band between them](runs/release_4/layout.png)

**Status: not signed off.** The last complete `make signoff` ran on a clean clone of commit
a77deae (run release_4, RTL of 04821c8, flow of 33d219b; `runs/release_4.rst`), and every
figure below is from it. The layout built to GDS with no router violation, DRC and LVS clean.
Two items are open and stand in `signoff/pending`: 115 pins over the 0.75 ns slew limit at
ss, the worst on the `ser_` outputs (1.856 ns), and a setup miss of -0.137 ns at ss on four
paths from the input `rxp_req_offset[5]`. `signoff run --record` on that layout gave SIGNOFF
OPEN: 26 checks pass, and slack and electrical are open.

Since then `make finish` runs a routed-database ECO (`flow/scripts/eco*.tcl`,
`runs/eco_2.rst`). On release_4's layout its own extraction finds the same 115 slew pins and
-0.135 ns of setup, and its repair leaves 42 pins by estimate and +0.018 ns. In run release_5
(a clean build of 5230e24) its routing of the 677 changed nets needed 29 passes, and the run
was still routing after antenna repair when the session ended, so no figure of an ECO layout
exists yet and `make signoff` at this commit has not been completed.

**RTL freeze.** The RTL is frozen at commit 04821c8 (48 cache entries). Later RTL changes need
a reason from a report, a review or a failing test. The outline that 45% starting utilization
at 1.5:1 gives is fixed with it:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 2,853.0 | 1,902.0 | 5,426,406 |
| Core | 2,792.2 | 1,857.76 | 5,187,237 |

## Targets and results

All figures are from run release_4 (`make signoff` on a clean clone of a77deae), except
where the run column says otherwise.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Transmit line rate (`bench_tx_frame_words`) | at most 527 words per frame | 527 | release_4, bench | a77deae |
| Receive line rate (`bench_rx_frame_words`) | at most 527 words per frame | 527 | release_4, bench | a77deae |
| Receive-buffer read (`bench_rx_read_cycles`) | at most 5 core cycles | 4 | release_4, bench | a77deae |
| Bench on RTL, synthesized and final netlists | pass | pass (gatesim 24 items) | release_4 | a77deae |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.6% branches | release_4 | a77deae |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | release_4 | a77deae |
| Cells | about 35,000 (ceiling 70,000) | 31,063 synthesized | release_4 | a77deae |
| Die area (outline fixed at RTL freeze) | at most 5,426,406 um2 | 5,426,406 um2 | release_4 | a77deae |
| Setup, all modes and clocks (ss, extracted) | slack at least 0 | **-0.137 ns, 4 endpoints** (miss) | release_4 | a77deae |
| Hold and removal, both modes, all corners | slack at least 0 | +0.095 ns hold; removal +0.175 ns | release_4 | a77deae |
| Core clock insertion delay (ss, derated) | at most 3.5 ns | 3.476 ns | release_4, `make insertion-delay` | a77deae |
| Port skew of core_clk port registers | within 0.5 ns of the mean | 0.361 ns at ss, 0.205 at tt, 0.133 at ff | release_4 | a77deae |
| Clock-pin slew at tt | at most 150 ps | 145.4 ps, no pin over | release_4 | a77deae |
| Slew | the SDC's 0.75 ns | **115 pins over at ss, 11 at tt, 3 at ff** (miss) | release_4 | a77deae |
| Capacitance | Liberty's limits | no pin over | release_4 | a77deae |
| Static IR drop per rail | at most 3% | 0.486% VDD, 0.458% VSS (121.1 mW) | release_4 | a77deae |
| Routing, antennas, DRC, LVS | clean | clean: 0 router violations, 0 antenna, 0 DRC, LVS pass | release_4 | a77deae |
| Equivalence and crossings | proved, every crossing listed | pass | release_4 | a77deae |
| Scan shift through all 8 chains | every flop, every shift | pass | release_4, `make scan-shift` | a77deae |
| No unknown control output after reset | none | pass | release_4, `make four-state` | a77deae |
| No withdrawn 512x32 shape | none | none | release_4, `make check-withdrawn-final` | a77deae |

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
  the scan enable and reset trees built from the placed loads and the read data registers at
  their SRAM pins, the project's own clock trees, routing with no overflow and no router
  violation, antenna repair, fill and GDS.
- Hold and removal in every mode and corner, equivalence, crossings, structure, power, IR
  drop, DRC and LVS; capacitance (release_4).
- Core clock: insertion delay 3.476 ns, port skew 0.361 ns at ss, clock-pin slew under
  150 ps at tt (release_4).
- Estimates fitted to the slow-corner extraction, and design repair after antenna repair
  with the parasitics state that EST-0104 had stopped (`runs/rc_1.rst`).
- Placement repeats from run to run (`runs/place_6.rst`), and release_4 reproduced the
  trial run rc2 to the pin.
- CI time: 827 s on a clean clone of 4706e54 with an empty `HOME` (5 passed, 0 failed; 983 s at 5230e24).
- Hand-off views (`make views`: GDS, netlists, abstract LEF, Liberty models at three corners,
  SPEF, boundary SDCs, pin table).

Open:
- Slew over 0.75 ns at 115 pins at ss (`signoff/pending`): 18 `ser_` outputs, whose port
  buffers global placement puts 1.7 mm from their east-edge pins, 2 `scan_out` pins, 19
  antenna diodes, 7 reset tree inputs and 69 other pins. Moving the port buffers to their
  pins (runs rc6, rc7) and a 20% repair margin (runs rc1, rc4) each stopped global routing on
  congestion in the exchange cache (`runs/rc_1.rst`).
- Setup -0.137 ns at ss on four paths from `rxp_req_offset[5]`, whose path carries a
  1.21 ns hold delay cell that timing repair at global route added for the 0.15 ns hold
  margin (`signoff/pending`, `runs/release_4.rst`).
- Global routing at density 0.60 needs about 20 of the router's 30 extra passes in the
  exchange cache, which leaves repair little room.
- No placement region moves the transmit framer and loop port east beside the SerDes pins,
  where the plan first put them; the measured placement is described in `doc/plan.rst`.
- The routed-database ECO stage is in `make finish`, but no routed ECO layout has been judged
  (`runs/eco_2.rst`): its routing took 29 passes in release_5 and the run ended in the routing
  after antenna repair. Until one is, `make signoff` at this commit is untested to its end.
  Output ports (18 `ser_`, 2 `scan_out`) and antenna diodes make up most of the pins that the
  ECO's repair leaves by estimate, since design repair does not buffer their routed wires.
- `loop_init` loads ALPA_MAP from a LISA before its CRC is judged, so a bad LISA after a good
  one replaces the map; `+test=init +init_bad_lisa` fails on it (`doc/testbench.rst`). The RTL
  is frozen and the fix is not made.
- The 1.0 release note (`doc/release.rst`) gives release_1's figures; no release 1.1 was cut,
  since release_4 did not give SIGNOFF PASS. The integration notes give release_4's clock
  figures and release_1's IR, scan and view figures.
- Two mutants survive with their reasons (`doc/testbench.rst`).
- The elasticity buffer inserts IDLE where FC-AL practice inserts the current fill word
  (`doc/design_review.rst`, raised and not changed).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the function checks
(`signoff run --only lock,design,bench,coverage,mutants`), the withdrawn-shape check, the
flow through global placement, `signoff run --early` on that database and the floorplan and
scan check, and ends with a line `ci: N passed, N failed`. On a clean clone of commit
4706e54 with an empty `HOME` it gave 5 passed, 0 failed in 827 s.

| Command | What it does |
|---|---|
| `make` | function checks, synthesis, floorplan and placement, with the early sign-off run and the own checks |
| `make function` | the sign-off command's lock, design, bench, coverage and mutants checks |
| `make synth`, `make floorplan`, `make place` | the flow by stage, in `build/flow`, on 4 threads |
| `make cts`, `make global-route`, `make route` | clock trees and routing, on 8 threads, in flow variant base |
| `make eco`, `make finish` | the routed-database ECO and the final steps and GDS, in flow variant eco |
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
