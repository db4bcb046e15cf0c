# fcal_port

fcal_port is the 2GFC arbitrated-loop initiator port engine of a dual-port storage host bus
adapter. It sits between the port's SerDes and PCS and the host DMA engine: it runs loop
initialization and arbitration, opens and closes loop circuits, keeps buffer-to-buffer
credit, frames and checks Fibre Channel frames with CRC-32, and tracks 128 exchanges
through a 48-entry active-exchange cache. It is built for sky130hd at a 79.6875 MHz core
clock, with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros in place of the withdrawn 512x32
(three receive credit buffers and one transmit frame buffer of two banks each, the exchange
table and the login context).

![fcal_port routed (run route_2): ten SRAMs in two rows, logic in the band between them](runs/route_2/layout.png)

**Status: not signed off.** The design is routed to GDS with no router violation, and one
whole `signoff run signoff/fcal_port.toml` has judged it (run route_2, made from the files of
commit c135ef1, RTL of 04821c8). It gave SIGNOFF FAIL: 26 checks pass, and slack, clocks and electrical fail. Those three
were then judged open against `signoff/pending` by `signoff run --only slack,clocks,electrical`,
which the whole run had not read because the list was written while it ran. The misses are slew and capacitance after
antenna repair, four hold and removal endpoints, core_clk port skew, and the core clock
insertion delay, which is 5.60 ns against 3.5 ns. Each stands in `signoff/pending` with its
figure.

**RTL freeze.** The RTL is frozen at commit 04821c8 (48 cache entries). Later RTL changes need
a reason from a report, a review or a failing test. The outline that 45% starting utilization
at 1.5:1 gives is fixed with it:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 2,853.0 | 1,902.0 | 5,426,406 |
| Core | 2,792.2 | 1,857.76 | 5,187,237 |

The measured starting utilization is 45.1% (cells, scan flops, taps and macros over the core,
`make check-floorplan` on place_4).

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Transmit line rate (`bench_tx_frame_words`) | at most 527 words per frame | 527 | route_2 sign-off, bench | c135ef1 |
| Receive line rate (`bench_rx_frame_words`) | at most 527 words per frame | 527 | route_2 sign-off, bench | c135ef1 |
| Receive-buffer read (`bench_rx_read_cycles`) | at most 5 core cycles | 4 | route_2 sign-off, bench | c135ef1 |
| Bench on RTL, synthesized and final netlists | pass | pass, 12 runs on RTL, 24 gate-level runs | route_2 sign-off | c135ef1 |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.6% branches | route_2 sign-off | c135ef1 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 90.0% | route_2 sign-off | c135ef1 |
| Cells | about 35,000 (ceiling 70,000) | 31,063 synthesized | route_2 sign-off | c135ef1 |
| Starting utilization, 1.5:1 outline | 45% | 45.1% | place_4 | a17389c |
| Setup, func, all clocks | slack at least 0 | +0.087 ns (func at ss); shift +16.884 ns | route_2 sign-off | c135ef1 |
| Hold and removal, both modes | slack at least 0 | **-0.068 ns hold (one endpoint), -0.040 ns removal (three)** (miss) | route_2 sign-off | c135ef1 |
| Core clock insertion delay (ss, derated) | at most 3.5 ns | **5.597 ns** (miss) | route_2, `make insertion-delay` | c135ef1 |
| Static IR drop per rail | at most 3% | 0.49% (7.8 mV, 122.8 mW) | route_2 sign-off | c135ef1 |
| Slew, capacitance | Liberty's and the SDC's limits | **1,693 pins over slew, 11 over capacitance** (miss) | route_2 sign-off | c135ef1 |
| Port skew of core_clk port registers | within 0.5 ns of the mean | **1.16 ns** (miss) | route_2 sign-off | c135ef1 |
| Routing, antennas, DRC, LVS | clean | clean: 0 router violations, 0 antenna, 0 DRC, LVS pass | route_2 sign-off | c135ef1 |
| Equivalence and crossings | proved, every crossing listed | pass | route_2 sign-off | c135ef1 |
| Scan shift through all 8 chains | every flop, every shift | pass | route_2, `make scan-shift` | c135ef1 |
| No unknown control output after reset | none | none | route_2, `make four-state` | c135ef1 |
| No withdrawn 512x32 shape | none | none | route_2, `make check-withdrawn-final` | c135ef1 |

fcal_port is one level, so the sign-off command's flat timing is the project's flat timing
and no own flat-timing script is needed. SRAM timing rests on the kit's typical-only Liberty
with a 10% derate, and SRAM power on the specification's 6 mW a macro, so every figure that
crosses an SRAM is an estimate. `runs/route_2.rst` gives the tool's lines behind each figure,
and `runs/` the other runs that decided something.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`),
  integration notes (`doc/integration.rst`) and protocol models (`make model`).
- RTL of every unit, the reference model and the top-level testbench (`doc/testbench.rst`),
  passing on RTL and on both netlists, with coverage and mutants over their bars.
- Constraints for the func and shift modes, floorplan, power grid, scan chains, placement,
  the project's own clock trees, routing with no overflow and no router violation, antenna
  repair, fill and GDS.
- Equivalence of the final netlist with the synthesized one, crossings, structure, power,
  IR drop, LVS, the scan shift and four-state simulations.

Open (each in `signoff/pending`, causes in `runs/route_2.rst`):
- Core clock insertion delay, 5.597 ns against 3.5 ns. The tree has nine stages from the pin
  to reach 8,563 sinks, and the plan's budget does not hold for it (`runs/cts_1.rst`,
  `doc/plan.rst`, Built tree). The tree needs a redesign.
- Slew over 0.75 ns at 1,693 pins, after 5,614 antenna diodes were added behind the last
  design repair; capacitance over the limit at 11 SRAM read-data pins.
- Hold and removal misses of 40 to 68 ps at four endpoints, and core_clk port skew of
  1.16 ns at ss.
- Six mutants survive and need better tests (`doc/testbench.rst`).
- The logic gathers in the west half of the band, near the host ports.
- The elasticity buffer inserts IDLE where FC-AL practice inserts the current fill word
  (`doc/design_review.rst`, raised and not changed).
- Hand-off views other than the GDS, netlist and SPEF that the flow writes (LEF, Liberty)
  are not built yet.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the function checks
(`signoff run --only lock,design,bench,coverage,mutants`), the withdrawn-shape check, the
flow through global placement, `signoff run --early` on that database and the floorplan and
scan check, and ends with a line `ci: N passed, N failed`. On a clean clone of commit
1029d19 it gave 5 passed, 0 failed in 2,792 s, 2,295 s of it in synthesis, floorplan and
timing-driven global placement, which is over the 20-minute aim.

| Command | What it does |
|---|---|
| `make` | function checks, synthesis, floorplan and placement, with the early sign-off run and the own checks |
| `make function` | the sign-off command's lock, design, bench, coverage and mutants checks |
| `make synth`, `make floorplan`, `make place` | the flow by stage, in `build/flow`, on 4 threads |
| `make cts`, `make global-route`, `make route`, `make finish` | clock trees, routing, fill and GDS, on 8 threads |
| `make insertion-delay`, `make scan-shift`, `make four-state`, `make check-withdrawn-final` | the own checks of the routed layout |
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
