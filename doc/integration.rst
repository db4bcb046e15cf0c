=============================
fcal_port integration notes
=============================

fcal_port is hardened flat on sky130hd as one block, and the chip places two
instances of it, one for each port of the host bus adapter. Each instance
needs the clocks, resets, test signals and supply given here. The behaviour at
its ports is described in *fcal_port interface*, and the design in *fcal_port
plan*.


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

All three clocks must run while any reset is asserted. Inside the block the
``core_clk`` tree is held within 3.5 ns from the port at the slow corner, and
you allow for that delay when you balance ``core_clk`` between the block, the
host DMA engine and the SerDes.


Resets
======

``core_rst_n``, ``pcs_rst_n`` and ``reg_rst_n`` are active low and
asynchronous, one for each clock domain. Each must be asserted for at least
190 ns (10 ``pcs_clk`` cycles). They may be asserted and released in any order,
alone or together. Each port keeps its ready outputs low until the block is
out of reset behind it, a few cycles after the release. After ``core_rst_n``
the host software rewrites the exchange and login tables, because the reset
loses dirty cache entries and any two-word table write that it cuts.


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
     - 1 shifts the chains. Also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - 1 makes each raw reset port drive its domain directly, so that the
       tester controls the resets and shifting cannot reset a domain
   * - ``scan_in``, ``scan_out``
     - 8
     - one bit per chain. Chains 0 to 5 shift on ``core_clk``, chain 6 on
       ``pcs_clk`` and chain 7 on ``reg_clk``

In functional use ``scan_en`` and ``test_mode`` are held at 0 and must stay
static. In shift mode both are 1 and every clock port runs at 20 MHz. No
chain crosses a clock domain, so no lockup latch is needed. The chains are
stitched by the flow after the first placement, so they exist only in the
netlist, and ``scan_out`` is tied to 0 in the RTL.


Pins and power
==============

The pins sit on three edges, as listed in *fcal_port plan*, section Floorplan.
``pcs_*`` and ``ser_*`` with ``pcs_clk`` and ``pcs_rst_n`` are on the east edge
and face the SerDes. ``rxp_*``, ``txp_*`` and ``reg_*`` with ``reg_clk`` and
``reg_rst_n`` are on the west edge and face the host DMA engine. Both groups lie
within the height of the middle band between the macro rows. ``core_clk`` and
``core_rst_n`` are on the south edge at the mouth of the macro channel nearest
the centre, and the test ports at the mouth of the next channel.

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
met5 straps, 1.6 um wide at a 27.2 um pitch, the pitch of the chip grid, so
that the chip grid lands on them. Below them run met4 straps and met1 rails,
and the met4 ring pins (``vccd1``, ``vssd1``) of each SRAM macro are joined to
the met5 straps. Signals inside the block use met1 to met4, and met5 carries
only power. The static drop inside the block is held within 3% of the slow
corner's 1.60 V (48 mV) on each rail, with 6 mW for each macro.


Hand-off views
==============

The hand-off of the routed block will contain:

* the GDS and a LEF abstract with the pins and the met5 straps,
* a Liberty timing model for each sign-off corner (``ss_100C_1v60``,
  ``tt_025C_1v80`` and ``ff_n40C_1v95``),
* the final gate-level netlist and its SPEF for each corner, for flat timing
  at the chip level,
* the RTL listed in ``design.json``, in which the chip's testbench simulates
  the block.

Cache size
   ``EXCHANGE_CACHE_ENTRIES`` sets the number of active-exchange cache
   entries (default 32, 16 to 48 allowed). It is set from the first synthesis
   to hold the planned size and fixed at RTL freeze. The layout holds that one
   value, so the chip instantiates the block without overriding the
   parameter, and another cache size needs a new hardened block.

Estimates
   The SRAM macro has a typical Liberty view only. Both timing corners read
   that view, with a 10% derate on the macro's delays against 5% on cells and
   nets, so the timing
   of every path to or from a macro, the receive read and the table capture
   included, is an estimate until the macro has slow and fast views. The
   macro's address and mask pins carry a 0.04 ns slew limit that no cell
   meets at the slow corner, and the block holds them to 0.75 ns instead,
   where their setup and hold tables are flat. The 6 mW per macro used for
   the power grid, the insertion delay of about 3.10 ns and the die of about
   2,865 um by 1,910 um (core 2,805 um by 1,870 um) are estimates from the
   plan until the routed block replaces them.
