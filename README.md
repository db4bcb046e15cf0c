# fcal_port

fcal_port is the 2GFC arbitrated-loop initiator port engine of a dual-port storage host bus
adapter. It sits between the port's SerDes and PCS and the host DMA engine: it runs loop
initialization and arbitration, opens and closes loop circuits, keeps buffer-to-buffer
credit, frames and checks Fibre Channel frames with CRC-32, and tracks 128 exchanges
through a 48-entry active-exchange cache. It is built for sky130hd at a 79.6875 MHz core
clock, with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros in place of the withdrawn 512x32
(three receive credit buffers and one transmit frame buffer of two banks each, the exchange
table and the login context).

![fcal_port routed (run release_15): ten SRAMs in two rows, logic in the band between them](runs/release_15/layout.png)

**Status: signed off.** Run release_15 (`runs/release_15.rst`, release 1.5 in
`doc/release.rst`) holds the present RTL (22c21c0: the marks of init frames and the LIP
deletion of the elasticity buffer) and the flow of 8617526. `make signoff` at bf4255f gave
SIGNOFF PASS with 30 checks passed (frozen, rebuilt, levels and faults not applicable), and
every own check passed. The layout was built from the clock tree on in a clone of 8617526, from
release_14's synthesized and placed database of 22c21c0, whose inputs are the same files;
`runs/signoff.csv` was then renewed from it by `signoff run --only ... --record`, and
`make signoff` at bf4255f found the layout up to date and ran the command and every own check
on it. The commits after bf4255f change only documents and run records.

Before it, release_14 (`runs/release_14.rst`, 22c21c0) failed clocks on one port register
2.8 ps over the 0.5 ns port skew limit and the own insertion checks at 3.595 ns, because its
register tree had five levels and a buffer root; 8617526 mends that. release_13 (release 1.4,
RTL of 8c182ff) had one data pin over the slew limit, which the ECO's repeaters for SRAM inputs
(9c1b759) mend.

The clock tree gives the register and macro trees a port driver and trunk each, and routes the
register tree's trunk, root net and level-4 to level-2 nets (33 nets in release_15) with a wide rule, which
keeps them on met3 and met4 (`runs/cts_4.rst`). Placement runs at density 0.54, since
release_9's placement at 0.60 overflowed in global routing (`runs/release_9.rst`).

The ECO runs in up to three rounds on the routed database (`flow/scripts/eco*.tcl`,
`runs/eco_3.rst`, `runs/cts_4.rst`). It puts repeaters every 600 um on long nets with one
load that the kit's extraction puts over the slew limit, buffers the drivers that design
repair cannot size out of the limit, takes a hold delay cell off an input path that misses
setup, and routes only what it changed, leaving global-route overflow to the detailed router.
The third round runs only when the second round's own extraction still finds a pin over a
limit or a path that misses setup or hold. The first round also routes the wide clock nets
again, whole, at the default rule along their guides, because partial reroutes of wide wires
left them open. No functional patch or
metal-only change exists, so every script of the ECO is part of the flow.

**RTL freeze.** The RTL is frozen at commit 04821c8 (48 cache entries). Later RTL changes need
a reason from a report, a review or a failing test. The changes since are the six mends of
d8c2e66, b1f4d70, which takes out a clear that no port could see, and the changes of loop
initialization's restart rule in 6ee9e25 (the counted-LIP rule), d0e8d0a, 60a9ccc and 2031f45
(the starting run and the second LIP), 82d0097 (the LIP phase that lasts while a starting run
arrives), 55dbdc2 and a63bdb0 (a return wait from the longest LIP phase), 8c182ff (the
return wait fixed at FC-AL's longest round trip), c4aa822 and b091a9e (the marks of init
frames, review row AA2) and fe37963 (LIP copies deleted in long runs, row AA6), each with
testbench cases or review rows that failed on the RTL before it. The outline that 45% starting utilization at 1.5:1 gives is fixed with it:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 2,853.0 | 1,902.0 | 5,426,406 |
| Core | 2,792.2 | 1,857.76 | 5,187,237 |

## Targets and results

Every figure comes from run release_15 (`runs/release_15.rst`): the sign-off command and the
own checks of `make signoff` at bf4255f on that one layout.

| Target | Limit | Measured (release_15) |
|---|---|---|
| Transmit line rate (`bench_tx_frame_words`) | at most 527 words per frame | 527 |
| Receive line rate (`bench_rx_frame_words`) | at most 527 words per frame | 527 |
| Receive-buffer read (`bench_rx_read_cycles`) | at most 5 core cycles | 5 |
| Bench on RTL, synthesized and final netlists | pass | pass: 17 of 17 bench items on the RTL, gatesim 24 of 24 |
| RTL coverage | 90% lines and branches | pass (99.53% lines, 98.72% branches) |
| Mutants | 85% of 30, 70% of 20 in control | pass (29 of 30, 18 of 20) |
| Cells | about 35,000 (ceiling 70,000) | 32,659 synthesized |
| Die area (outline fixed at RTL freeze) | at most 5,426,406 um2 | 5,426,400 um2 |
| Setup, all modes and clocks (ss, extracted) | slack at least 0 | +0.286 ns |
| Hold, both modes, all corners | slack at least 0 | +0.134 ns |
| Core clock insertion delay (ss, derated, maximum RC rules) | at most 3.5 ns | 3.318 ns (1.884 ns at tt, 1.281 ns at ff) |
| Core port registers from their mean (ss) | at most 0.5 ns | 0.355 ns |
| Slew | the SDC's 0.75 ns | none over |
| Capacitance | Liberty's limits | none over |
| Static IR drop per rail | at most 3% | 0.49% (7.78 mV) on VDD, 0.46% on VSS |
| Routing, antennas, DRC, LVS | clean | pass |
| RTL against the final netlist | every register matched | pass |
| Equivalence and crossings | proved, every crossing listed | pass |
| Scan shift through all 8 chains | every flop, every shift | pass (`make scan-shift`) |
| No unknown control output after reset | none | pass (`make four-state`) |
| No withdrawn 512x32 shape | none | none (`make check-withdrawn-final`) |
| Record against `runs/signoff.csv` | within 2% | pass (18 of 18, file renewed from this layout) |
| Power (workload, ss) | none | 121.8 mW |

fcal_port is one level, so the sign-off command's flat timing is the project's flat timing
and no own flat-timing script is needed. SRAM timing rests on the kit's typical-only Liberty
with a 10% derate, and SRAM power on the specification's 6 mW a macro, so every figure that
crosses an SRAM is an estimate. `runs/` gives the tool's lines behind each figure.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`,
  with rows Z1 to Z9 and AA1 to AA11 on long loops, the restart rule and the marks), integration notes
  (`doc/integration.rst`) and protocol models (`make model`).
- RTL of every unit with the present restart rule of loop initialization, the reference model
  and the top-level testbench (`doc/testbench.rst`). Two ports of the plan's rule started
  within a long round trip no longer start each other again without end (review row Z8): the
  return wait is fixed at 398,630 word times. A master takes only frames of its present
  initialization as returned (row AA2): the low byte of each init frame's parameter field
  carries the mark of an initialization, and a port that has forwarded no lower LISM passes no
  other init frame on. The elasticity buffer deletes copies of a LIP in a long run from a
  neighbour up to 200 ppm fast, so a stall's LIP run no longer overflows it (row AA6). The
  function check of the sign-off command on the RTL and bench of 22c21c0 passed bench (17 of
  17), coverage (99.53% lines, 98.72% branches) and mutants (29 of 30, 18 of 20 in control),
  and `make bench-long` (`+test=init_long`) passed at seeds 1 to 5 on the same commit.
- Constraints for the func and shift modes, floorplan, power grid, scan chains, placement, the
  project's own clock trees, routing, the ECO in up to three rounds, fill and GDS, signed off
  in release_15 (SIGNOFF PASS at bf4255f, every own check passed).

Open:
- Loop initialization, minor and not changed: a core reset starts the marks again at 01, so
  an own LISM sent just before the reset can make the engine master early (row AA8); two ports
  with one port name take each other's LISMs (AA10); a lower LISM that arrives while the engine
  sends its own is forwarded with 0 to 5 of the six fill words before it lost (AA11). In a loop
  with ports that keep no mark, a frame of an abandoned initialization forwarded with mark 00
  can still be taken as the present one (`doc/plan.rst`, Limits).
- Loop initialization, moderate: a start hidden by a held LIP count stalls the loop until the
  return wait (7.5 ms) passes, and a start during a stall makes it longer; in the review's model
  every stall ended within one return wait and three round trips of the last start (rows Z2 to
  Z4 and AA1). Two CONTROL.init writes within one round trip, LIP copies inserted into a
  returning run, or a run passed on by several ports can start the engine once more (rows Z5,
  Z6 and AA3). Each LIP copy that the elasticity buffer deletes leaves the engine's LIP count
  one higher until the return wait passes, which can hide a short restart run (row AA7); no run
  checks that effect. The stall cases run in
  `make bench-long`, outside the sign-off command's bench, so that its gate-level runs stay short.
- The engine has no timer on the steps of an initialization. A disable during initialization
  can leave the other ports waiting (review row V4).
- The testbench does not check that a repeated frame follows the engine's own EOF by at least
  two fill words. Three mutants survive the function check, `exchange_engine`'s login_valid,
  `loop_init`'s buffer write and `rx_buffer_control`'s bank write, all listed in
  `doc/testbench.rst`.
- No placement region moves the transmit framer and loop port east beside the SerDes pins,
  where the plan first put them. The `ser_` outputs cross 1.7 mm of the band, and the ECO's
  repeaters carry them.
- The ECO's guards against router and antenna violations left (review rows F1 and F2) have not
  been seen to fail, and setup repair with buffer moves can stop on RSZ-0074 while the
  incremental global route is open (F4, not fixed; the stage uses no move that reached it).
- The elasticity buffer inserts IDLE, or a copy of the LIP after a LIP, where FC-AL practice
  inserts the current fill word (`doc/design_review.rst`, raised and not changed).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the function checks
(`signoff run --only lock,design,bench,coverage,mutants`), beside them the long
loop-initialization bench (`make bench-long`), the withdrawn-shape check, the
flow through global placement, `signoff run --early` on that database and the floorplan and
scan check, and ends with a line `ci: N passed, N failed`. On a clean clone of commit
1c629d1 with an empty `HOME`, on an otherwise idle machine, it gave 6 passed, 0 failed in
915 s, most of it the long bench's Verilator build and run.

| Command | What it does |
|---|---|
| `make` | function checks, synthesis, floorplan and placement, with the early sign-off run and the own checks |
| `make function` | the sign-off command's lock, design, bench, coverage and mutants checks |
| `make bench-long` | the loop-initialization runs that stall for a return wait (`+test=init_long`), in a Verilator build of the bench outside the sign-off command |
| `make synth`, `make floorplan`, `make place` | the flow by stage, in `build/flow`, on 4 threads |
| `make cts`, `make global-route`, `make route` | clock trees and routing, on 12 threads, in flow variant base |
| `make eco`, `make finish` | the routed-database ECO in up to three rounds (flow variants eco_1, eco_2 and eco) and the final steps and GDS |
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
