# fcal_port

fcal_port is the 2GFC arbitrated-loop initiator port engine of a dual-port storage host bus
adapter. It sits between the port's SerDes and PCS and the host DMA engine: it runs loop
initialization and arbitration, opens and closes loop circuits, keeps buffer-to-buffer
credit, frames and checks Fibre Channel frames with CRC-32, and tracks 128 exchanges
through a 48-entry active-exchange cache. It is built for sky130hd at a 79.6875 MHz core
clock, with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros in place of the withdrawn 512x32
(three receive credit buffers and one transmit frame buffer of two banks each, the exchange
table and the login context).

![fcal_port after placement (run place_3): ten SRAMs in two rows, logic in the band between them](runs/place_3/layout.png)

**Status: not signed off.** The design is placed at full size and meets setup at the slow
corner with ideal clocks. Clock trees, routing, GDS and the whole sign-off run are not done
yet, so the targets that need them are open.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Transmit line rate (`bench_tx_frame_words`) | at most 527 words per frame | 527 | bench `+test=workload` | 04821c8 |
| Receive line rate (`bench_rx_frame_words`) | at most 527 words per frame | 527 | bench `+test=workload` | 04821c8 |
| Receive-buffer read (`bench_rx_read_cycles`) | at most 5 core cycles | 4 | bench `+test=workload` | 04821c8 |
| Bench, all twelve runs | pass | pass | `make function` in CI | 04821c8 |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.6% branches | `make function` in CI | 04821c8 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 90.0% | `make function` in CI | 04821c8 |
| Cells | about 35,000 (ceiling 70,000) | 31,073 synthesized | place_3 | 04821c8 |
| Starting utilization, 1.5:1 outline | 45% | 45.1%, core 2,792 x 1,858 um | place_3 | 04821c8 |
| Setup, core_clk (12.549 ns) | slack at least 0 at sign-off | +1.021 ns placed, ideal clock (estimate) | place_3 | 04821c8 |
| Setup, pcs_clk (18.823 ns) | slack at least 0 at sign-off | +6.696 ns placed, ideal clock (estimate) | place_3 | 04821c8 |
| Setup, reg_clk (15.151 ns) | slack at least 0 at sign-off | +3.784 ns placed, ideal clock (estimate) | place_3 | 04821c8 |
| Hold, slow and fast corners | slack at least 0 | not measured (no clock tree) | -- | -- |
| Core clock insertion delay | at most 3.5 ns | not measured (no clock tree); plan estimate 3.10 ns | -- | -- |
| Static IR drop per rail | at most 3% | not measured (no routed database) | -- | -- |
| No withdrawn 512x32 shape in any netlist | none | none (`make check-withdrawn`) | CI | 04821c8 |
| Constraints, taps, floorplan and scan targets | `signoff run --early`, `make check-floorplan` | pass | CI (global placement), place_3 | 04821c8 |

Placed slack is read with placement parasitics, no clock tree and no routing. SRAM timing
rests on the kit's typical-only Liberty with a 10% derate, so every figure that crosses an
SRAM is an estimate. The run records in `runs/` give the reports behind each figure, and the CI figures
come from `build/signoff_function/report.json` of a CI run on a clean clone.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`)
  and integration notes (`doc/integration.rst`).
- Protocol models of the loop circuit and of the exchange cache pipeline (`make model`,
  `doc/models.rst`).
- RTL of every unit, the reference model and the top-level testbench: all twelve runs pass,
  with the line-rate and read-latency figures above (`doc/testbench.rst`).
- Exchange cache size set at 48 entries from the first synthesis (`runs/synth_cache_size.rst`).
- Constraints for the func and shift modes, floorplan, power grid, scan chains and placement,
  meeting setup with ideal clocks (`runs/place_3.rst`).

Open:
- Clock trees, the insertion-delay script, routing, antenna repair, GDS and the whole
  `signoff run signoff/fcal_port.toml`, with its timing, crossings, equivalence, gate-level
  simulation, power, IR drop, DRC and LVS. None of these has run.
- The scan shift simulation through every chain and the four-state reset simulation.
- Six mutants survive and need better tests (listed in `doc/testbench.rst`).
- The placed logic gathers in the west half of the band, near the host ports; the east
  macros and the SerDes ports are reached by long wires, to be watched at routing.
- The elasticity buffer inserts IDLE where FC-AL practice inserts the current fill word
  (`doc/design_review.rst`, raised and not changed).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the function checks
(`signoff run --only lock,design,bench,coverage,mutants`), the withdrawn-shape check, the
flow through global placement, `signoff run --early` on that database and the floorplan and
scan check, and ends with a line `ci: N passed, N failed`. It took 2,409 s (40 minutes) on
commit 04821c8, 1,943 s of it in synthesis, floorplan and timing-driven global placement,
which is over the 20-minute aim.

| Command | What it does |
|---|---|
| `make` | function checks, synthesis, floorplan and placement, with the early sign-off run and the own checks |
| `make function` | the sign-off command's lock, design, bench, coverage and mutants checks |
| `make synth`, `make floorplan`, `make place` | the flow by stage, in `build/flow` |
| `make place-timing`, `make place-image` | placed slack per clock and a layout picture |
| `make early`, `make check-floorplan`, `make check-withdrawn` | constraints and taps, floorplan and scan targets, withdrawn SRAM shapes |
| `make model`, `make model-faults` | the Murphi models and their fault switches (outside CI) |

Tools the project needs: the `signoff` command (the project's sign-off; only its SIGNOFF
PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Tcl, Python 3, the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros, and the Debian
package rumur for `make model`. `build/` holds every result and is rebuilt from the
committed files.
