=============================
fcal_port integration notes
=============================

fcal_port is hardened flat on sky130hd as one block, and the chip places two
instances of it, one for each port of the host bus adapter. The die is
2,853.0 um by 1,902.0 um, with a core of 2,792.2 um by 1,857.76 um, and holds
ten 256x32 SRAM macros. The behaviour at the ports is described in *fcal_port interface*, and the design in *fcal_port plan*.

Every figure below comes from run release_15, from which release 1.5 was cut
(``runs/release_15.rst``). ``make signoff`` gave SIGNOFF PASS on it, and every
own check passed.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 36

   * - Port
     - Frequency
     - Source
     - What the chip must provide
   * - ``core_clk``
     - 79.6875 MHz
     - chip PLL, 3/2 of the 2GFC word rate
     - The same clock for the host DMA engine's payload ports and the
       SerDes transmit word port, which are timed on it.
   * - ``pcs_clk``
     - 53.125 MHz
     - SerDes recovered word clock
     - Within 200 ppm of nominal. Asynchronous to the other two.
   * - ``reg_clk``
     - 66 MHz
     - host register clock
     - Asynchronous to the other two.

All three clocks must run while any reset is asserted, because a reset of one
domain reaches the others on their clock edges.

Insertion delay
---------------

The insertion delay is the late arrival of the rising edge at each register
and macro clock pin, counted from the clock port, with the 5% late derate. You
balance ``core_clk`` between the block, the host DMA engine and the other
fcal_port instance against it. Because the port budgets count from the mean
arrival at the port registers, balance the host's interface registers against
that mean rather than against the latest sink.

.. list-table:: Clock insertion delay of run release_15 (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock and sinks
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk``, all 8,723 sinks
     - 2.495 to 3.318
     - 1.448 to 1.884
     - 0.976 to 1.281
   * - ``core_clk``, mean of the port registers
     - 2.928
     - 1.676
     - 1.142
   * - ``pcs_clk``, all 666 sinks
     - 2.026 to 2.191
     - 1.166 to 1.257
     - 0.790 to 0.861
   * - ``reg_clk``, all 85 sinks
     - 1.175 to 1.226
     - 0.675 to 0.709
     - 0.454 to 0.479

The figures are read by ``make insertion-delay`` and ``make
insertion-corners`` on the routed database, with the kit's maximum RC rules
at ss, the nominal at tt and the minimum at ff, and the 5% late derate. The
latest ``core_clk`` sink at ss is 0.182 ns inside the 3.5 ns target. The port
register means come from the sign-off run's port skew check, which reads its
own extraction. The earliest ``core_clk`` sinks are macro clock pins, and the
latest are gated registers of the transmit framer's prefetch buffer. The port
registers of ``core_clk`` lie within 0.355 ns of their mean at ss, against the
0.5 ns that sign-off allows.


Port timing
===========

Each interface is budgeted as a share of the period of its clock. The
input and output delays in the table are the time taken outside the block,
counted from the mean clock arrival at the port registers, and are rounded up
to 1 ps. The block has the rest of the period, from which its setup
uncertainty (3% of the period) is also taken. The minimum input and output
delays are 0. Inputs may change at the clock edge, and outputs carry no hold
requirement outside.

.. list-table::
   :header-rows: 1
   :widths: 22 11 8 13 13 11 12 10

   * - Ports
     - Clock
     - Share outside
     - Input and output delay (ns)
     - Left to the block (ns)
     - Period (ns)
     - Driver
     - Load
   * - ``pcs_*``
     - pcs_clk
     - 45%
     - 8.471
     - 10.352
     - 18.823
     - buf_4
     - 10 fF
   * - ``ser_*``
     - core_clk
     - 45%
     - 5.648
     - 6.901
     - 12.549
     - buf_4
     - 10 fF
   * - ``rxp_*``, ``txp_*``
     - core_clk
     - 40%
     - 5.020
     - 7.529
     - 12.549
     - buf_4
     - 10 fF
   * - ``reg_*``
     - reg_clk
     - 50%
     - 7.576
     - 7.575
     - 15.151
     - buf_4
     - 10 fF
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - core_clk
     - 50%
     - 6.275
     - 6.274
     - 12.549
     - buf_4
     - 10 fF
   * - ``scan_in[6]``, ``scan_out[6]``
     - pcs_clk
     - 50%
     - 9.412
     - 9.411
     - 18.823
     - buf_4
     - 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - reg_clk
     - 50%
     - 7.576
     - 7.575
     - 15.151
     - buf_4
     - 10 fF
   * - all ports in shift mode
     - their clock, at 20 MHz
     - 50%
     - 25.000
     - 25.000
     - 50.0
     - buf_4
     - 10 fF

The driver is ``sky130_fd_sc_hd__buf_4`` on all inputs, clock ports
included, and the load is on all inputs and outputs.

``scan_en`` and ``test_mode`` are static in the func mode and are held at 0
there by case analysis. They change only between shift and capture, so they
are timed against half the shift period (25 ns). The reset ports have no
input delay, as described in Resets.


Resets
======

``core_rst_n``, ``pcs_rst_n`` and ``reg_rst_n`` are active low, one for each
clock domain. Each is asserted asynchronously and released through a
synchronizer in its domain. You can therefore drive it from any clock domain
or asynchronously. Inside the block the path from each reset port is bounded by one period
of its clock, with no hold check.

A reset of one domain also resets the other domain's half of every crossing
that it touches. Its copy in the other domain is asserted at the third edge of
that domain's clock, which is at most 37.6 ns on core_clk, 45.5 ns on reg_clk
and 56.5 ns on pcs_clk. A domain leaves reset at the fourth edge of its clock
after its reset port rises.

Minimum reset length
   Each reset must be asserted for at least 190 ns, which is 10 pcs_clk,
   15 core_clk and 12 reg_clk cycles. Each half of each crossing is then held
   in reset for at least 7 cycles of its clock before the reset port can be
   released. The testbench uses exactly 190 ns in its minimum-length runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - What you see at the ports
   * - ``core_rst_n``
     - ``ser_valid`` is 0 from the assertion of the reset and 1 from the
       fifth ``core_clk`` edge after ``core_rst_n`` rises, one edge after the
       core leaves reset, and the first four words sent are IDLE. Every ready
       output of the ``rxp_`` and ``txp_`` channels and ``reg_ack`` are low,
       and no valid output is raised, until the core is out of reset. Received
       words are dropped, because the pcs side of the elasticity buffer is
       reset too.
       The loop port returns to MONITORING, the registers return to their
       reset values, and the queues, buffers and cache are emptied.
   * - ``pcs_rst_n``
     - Words on ``pcs_data`` are not taken. The core sees inserted IDLE words
       without an elastic error, and a frame being received is marked bad
       (IRQ_STATUS bit 1). Other core state is kept. In a circuit the words
       lost can include the partner's CLS or R_RDYs, and the engine then waits
       in its circuit, because nothing times out. Start an initialization
       (CONTROL.init) after a pcs reset that met a circuit.
   * - ``reg_rst_n``
     - ``reg_ack`` is low during the reset and after it until a new request.
       The registers and tables keep their contents. A window access that the
       core had accepted completes in the tables, and its response is
       dropped.

These rules apply in any order of resets:

* The resets may be asserted and released in any order, alone or together. A
  crossing leaves reset when both of its halves have been released.
* The first access after a reset (a register request, a ``txp_cmd`` or an
  ``rxp_req``) may come in the first cycle after the reset port is released.
  It is held under the channel rules until the block takes it. A ``reg_req``
  that is high when ``reg_rst_n`` rises is served.
* A core reset empties the cache without writing dirty entries back, and a
  two-word table write that it cuts is lost. Rewrite the exchange and login
  tables from the host after each core reset.
* With ``test_mode`` at 1, each reset port drives its domain directly and
  no domain's reset reaches another.


Loop recovery
=============

The engine has no timer on the steps of an initialization, so some stalls of
the loop end only when you start an initialization. Write CONTROL.init after
a pcs reset that met a circuit (see Resets) and when the loop does not return
the init frames (*fcal_port plan*, section Loop initialization, Limits). A
stall in which one port sends LIPs that no port answers ends by itself after
the return wait, 398,630 word times (7.5 ms). A disable during initialization can leave the other ports waiting until an
initialization starts at one of them or CONTROL.enable is set again. Host
software therefore waits for IRQ_STATUS bit 0 (init done) with a timer of its
own.


Test
====

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - 1 shifts the chains. It is also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - 1 makes each raw reset port drive its domain directly, so that the
       tester controls the resets and shifting cannot reset a domain
   * - ``scan_in``, ``scan_out``
     - 8
     - one bit per chain. Chains 0 to 5 shift on ``core_clk``, chain 6 on
       ``pcs_clk`` and chain 7 on ``reg_clk``

In functional use ``scan_en`` and ``test_mode`` must be held static at 0. In
shift mode both are 1 and all three clock ports run at 20 MHz. No chain crosses a
clock domain, so no lockup latch is needed. The chains are stitched by the
flow after the first placement, so they exist only in the netlist, and
``scan_out`` is tied to 0 in the RTL. In release_15 chain 0 holds 1,448
flops, chains 1 to 5 hold 1,447 each, chain 6 holds 666 and chain 7 holds 85.


Placement and power
===================

Pins
----

The pins sit on three edges of the die, as listed in *fcal_port plan*,
section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports
     - Faces
   * - East
     - ``pcs_*``, ``pcs_clk``, ``pcs_rst_n``, ``ser_*`` (77 pins)
     - SerDes
   * - West
     - ``rxp_*``, ``txp_*``, ``reg_*``, ``reg_clk``, ``reg_rst_n`` (421 pins)
     - host DMA engine and register bus
   * - South
     - ``core_clk``, ``core_rst_n``, then ``scan_*`` and ``test_mode``
       (20 pins)
     - chip clock and test

The east and west pins lie within the height of the middle band between the
macro rows. ``core_clk`` and ``core_rst_n`` sit at the south mouth of the
macro channel west of the centre macro, and the test ports at the mouth of the
channel east of it.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
horizontal met5 straps, 1.6 um wide at the chip grid's pitch of 27.2 um for
each net, with 68 straps of each net. In block coordinates the VSS strap
centres lie at y = 35.36 + 27.2 k um and the VDD strap centres at
y = 48.96 + 27.2 k um (k = 0 to 67), so the two nets alternate 13.6 um apart.
The straps run across the core from x = 30.36 um to x = 2,822.56 um. Run the
chip's met5 straps on into them across the die edge. Below them the block has
met4 straps and met1 rails, and the met4 rings (``vccd1``, ``vssd1``) of the
SRAM macros are joined to the met5 straps. Signals use met1 to met4, and met5
carries only power.

Static IR drop must stay within 3% of the slow corner's 1.60 V (48 mV) on each
rail. The sign-off run feeds current only at the two ends of each strap,
0.8 um in from the core edge (x = 31.16 um and x = 2,821.76 um), because
nothing lies above met5. The drop along the straps is therefore counted as
the block's, and your grid's drop up to the die edge adds to it. The figure
holds only if you feed each strap at both ends.

.. list-table:: Static IR drop of run release_15, slow corner, workload test
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - release_15
   * - Worst drop, worse rail
     - 48 mV (3%)
     - 7.78 mV (0.49%)
   * - Block power
     - none
     - 121.8 mW

Orientation
-----------

The straps are horizontal, so an orientation is on the grid when every strap
lands on a chip strap of the same net. This was computed from the strap
centres above and the die height of 1,902.0 um, assuming that your met5 grid
alternates VDD and VSS 13.6 um apart as the block does. A mirror about the
y axis moves no strap, and R0 and MY place the straps at the same heights. A
mirror about the x axis turns a strap at y into one at 1,902.0 um less y, and
1,902.0 um is not a multiple of 27.2 um. The lowest VSS strap then lies
44.24 um above the instance origin instead of 35.36 um, and the lowest VDD
strap 30.64 um above it. The two nets stay 13.6 um apart, and MX and R180
are on the grid with the origin placed 18.32 um higher, modulo 27.2 um, than
for R0. The strap ends sit 30.36 um and 30.44 um in from the west and east die
edges, and a mirror about the y axis swaps them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 34

   * - Orientation
     - SerDes pins
     - Host pins
     - Clock and test pins
     - Straps on the grid
   * - R0
     - east
     - west
     - south
     - yes, with the lowest VSS strap at origin + 35.36 um
   * - MY
     - west
     - east
     - south
     - yes, at the same origin height as R0
   * - MX
     - east
     - west
     - north
     - yes, with the lowest VSS strap at origin + 44.24 um
   * - R180
     - west
     - east
     - north
     - yes, as MX
   * - R90, R270, MXR90, MYR90
     - not used
     - not used
     - not used
     - no, the straps would be vertical

With the host DMA engine between the two instances and a SerDes beyond each,
place the west instance MY and the east instance R0. Both then face their
SerDes and the host, keep the clock and test pins on the south edge, and sit
at the same height on the grid.


Hand-off views
==============

The views are built by ``make views`` from the routed database
(``6_final.odb``) into ``build/views``, and ``make signoff`` runs it after the
sign-off command. They are rebuilt from the repository and are not committed.
Before it judges the real views, ``make views`` reads back a LEF abstract and
a Liberty model from which the port ``ser_valid`` has been removed, and it
stops unless both fail.

.. list-table::
   :header-rows: 1
   :widths: 20 20 24 18 18

   * - File
     - Contents
     - How it is made
     - Read by
     - Check in ``make views``
   * - ``fcal_port.gds``
     - full layout, with the kit's SRAM layout merged
     - a copy of the flow's ``6_final.gds``
     - KLayout merge of the chip layout, chip DRC and LVS
     - none. The sign-off run judges this GDS (DRC and LVS, with the SRAMs as
       black boxes in LVS)
   * - ``fcal_port.v``
     - gate-level netlist without fill, taps and antenna diodes
     - OpenROAD ``write_verilog``, leaving out the physical-only cells
     - OpenSTA with the SPEF, gate-level simulation
     - used as the port list of both read-backs
   * - ``fcal_port.pg.v``
     - gate-level netlist with every cell and its supply pins
     - OpenROAD ``write_verilog -include_pwr_gnd``
     - Netgen LVS of the chip
     - none
   * - ``fcal_port.lef``
     - abstract with each port as a pin, ``VDD`` and ``VSS`` as the met5
       straps, and obstructions on met1 to met4
     - OpenROAD ``write_abstract_lef``, after which the met5 and well
       obstructions are removed so that the straps stay visible as pins
     - OpenROAD floorplan, placement and routing of the chip
     - each netlist port is a pin with a shape and the same direction, the
       only other pins are the two met5 supplies, met1 to met4 are obstructed
       and met5 is not
   * - ``fcal_port_ss_100C_1v60.lib``, ``fcal_port_tt_025C_1v80.lib``,
       ``fcal_port_ff_n40C_1v95.lib``
     - timing model of the func mode, with ``VDD`` and ``VSS`` as pg_pins
     - OpenSTA ``write_timing_model`` on the routed database with the SPEF of
       the matching RC corner, each corner in a separate OpenROAD session, with
       the port drivers cleared so that the buf_4 is not counted into the arcs
     - Yosys as a black box cell, OpenSTA
     - a top level with one instance links to the model with no message, the
       pins match the netlist ports, and each mode's boundary SDC reads with
       no message and constrains paths. The worst setup and hold slack are
       reported and not judged
   * - ``fcal_port.max.spef``, ``fcal_port.nom.spef``,
       ``fcal_port.min.spef``
     - parasitics for ss, tt and ff in that order
     - OpenRCX ``extract_parasitics`` with the PDK's OpenRCX rules of each RC
       corner
     - OpenSTA, flat with ``fcal_port.v``
     - read when the model and SDC of its corner are written, not checked
       further
   * - ``fcal_port_func_<corner>.sdc``, ``fcal_port_shift_<corner>.sdc``
     - boundary constraints of each mode and corner, six files
     - the block's constraints written back by OpenSTA on the built tree,
       keeping the commands on ports and clocks, with each port delay moved
       to the clock port by the clock arrival at that corner
     - OpenSTA with the Liberty model
     - read with the model of its corner, as above
   * - ``fcal_port.pins.csv``
     - port, direction, side, layer, position in um and clock of each pin,
       by side
     - read from the routed database, with each port's clock taken from the
       func SDC at ss
     - chip floorplan scripts
     - the script stops if a port has other than one pin shape

The flow's ``6_final.spef`` is extracted with the platform's single rule
set and is not handed off. The boundary SDC leaves out the derates and any
command that names a pin, cell or net inside the block. The Liberty models
are written from the func constraints, which hold ``scan_en`` and
``test_mode`` at 0. Time the shift mode flat with the netlist and SPEF.

The RTL listed in ``design.json`` is handed off with the views, and the chip's
testbench simulates the block in it.

Cache size
   ``EXCHANGE_CACHE_ENTRIES`` sets the number of active-exchange cache entries
   (16 to 48). It was fixed at 48 at RTL freeze, and 48 is the top module's
   default. The layout holds that one value. Instantiate the block without
   overriding the parameter. Another cache size needs a new hardened block.


Estimates
=========

The SRAM macro has a typical Liberty view only. All three corners read that
view, with a 10% derate on the macro's delays against 5% on cells and nets.
The following figures rest on it and are estimates until the macro has slow
and fast views:

* the timing of every path to or from a macro, the receive read and the table
  capture included, and any arc of the Liberty models that passes through
  one,
* the arrival at the 20 macro clock pins, among them the earliest ``core_clk``
  sink of release_15 (2.495 ns at ss),
* the capacitance limit of the macro read-data pins (27.56 fF), and the
  0.75 ns slew that the block holds on the macro address and mask pins in
  place of the view's 0.04 ns limit, which no cell meets at the slow corner.

The power grid and the IR analysis take 6 mW for each macro, the
specification's figure at full load. The block power of 121.8 mW and the drop
of 7.78 mV rest on it and are estimates too.
