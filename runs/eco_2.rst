eco_2: the routed-database ECO stage
=====================================

release_4 left 115 pins over the SDC's 0.75 ns slew limit at ss and a setup
miss of -0.137 ns on four paths from ``rxp_req_offset[5]``. Both come from
repairs that worked on estimates. This record gives the ECO stage that now
follows detailed routing in ``make finish``: it reads the routed database,
repairs it against the kit's extraction of both corners and routes only
what changed. The trials ran on release_4's routed database (a clean build of
a77deae), in flow variant eco, at 8 threads.

The stage
---------

``make eco`` runs three OpenROAD sessions on variant base's ``5_route.odb``:

=====================  ===========================================================
Script                 Work
=====================  ===========================================================
``eco_extract.tcl``    extracts the routed layout with the kit's max and min rules
                       (slow and fast corners) and writes both SPEF files
``eco.tcl``            reads them, reads the constraints again, repairs slew and
                       capacitance with a 10% margin, then setup, then hold with a
                       0.05 ns margin, legalizes only new and resized cells and
                       removes the wires of every net that they touch
``eco_route.tcl``      routes those nets, repairs antennas, places the fill cells
                       and writes variant eco's ``5_route.odb``, then extracts it
                       again and reports what is left
=====================  ===========================================================

ORFS's final steps then make variant eco's ``6_final``, which sign-off, the
views and the project's own checks read.

What the trials found
---------------------

Three faults of the tools stood between the first version of the stage and a
routed result, and each is handled in the scripts.

Extraction in the routing session. With the extraction in the same session as
the detailed router, the router misread the routed wires of nets that the ECO
had not touched. Run t1 stopped 20% into its first pass with 97 lines such as::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2852.46, 1014.9) end=(2835.9, 1015.58), layer met3 on net ser_data[11]

The stored wire of ``ser_data[11]`` has two orthogonal paths from
(2835.90, 1014.90), one to the east pin and one north to y = 1015.58, and
the reported segment joins their far ends. All 83 nets named in t1 carry
wire extension points, as 1,801 nets of the layout do. Runs t3 and t4 took
those nets out of the router's reading (as special wires in t3, after t2 had
stopped on DRT-0218 because their route guides were kept, and rerouted in
t4). Neither stopped, but the first pass ended with 497,902 and 489,824
violations, where the changed nets alone give 29,716 (t6). A detailed route of the same database
with no ECO and no extraction (run base_drt) read every wire correctly, with
no violation to 50% of its first pass. Extraction therefore runs in a session
of its own, and the sessions that edit and route read its SPEF files. With
that, the first pass of run t6 met 6,995 violations at 30%, on the nets that
the ECO had changed, and no DRT-1010.

A pin without an access point. Run base_drt and every later trial stopped
with::

  [ERROR DRT-1231] Pin initialization.alpa_map\[33\]$_DFFE_PN0P_/RESET_B does not have access point

on a reset tree net that no ECO touched. ``pin_access`` on the same database
finds an access point for every pin, so the pin cannot be found before the
router runs. A routing attempt that stops on DRT-1231 writes the pin to
``5_4_eco_reroute.txt`` and ends, since the router keeps its partial routes in
the session (a second attempt in the same session, run t5, began with 56,053
violations). The Makefile starts the next attempt in a new session, which
removes that net's wire and gives it new guides by connecting one of its pins
again for the incremental global route. In t6 the second attempt routed.

Constraints read on the estimates of another stage. The routed database's
``5_route.sdc`` holds the input and output delays as numbers, counted from
the mean clock arrival that the clock tree stage estimated. Sign-off reads
the SDC again on the extracted layout. Read the stage's way, t1 found setup
at +0.068 ns; with the SDC read again after the SPEF, as sign-off reads it,
the stage finds -0.135 ns, against sign-off's -0.137 ns. The stage reads the
SDC again after every extraction.

Repair
------

The stage's own figures on release_4's routed layout, with the kit's
extraction, match sign-off's (115 pins over slew, none over capacitance)::

  eco: routed, 115 pins over slew, 0 over capacitance, setup -0.135 ns, hold 0.094 ns
  [INFO RSZ-0034] Found 229 slew violations.
  [INFO RSZ-0039] Resized 171 instances.
  [INFO RSZ-0038] Inserted 14 buffers in 81 nets.
  [INFO RSZ-0094] Found 4 endpoints with setup violations.
  [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0043] Swapped pins on 1 instances.
  [INFO RSZ-0033] No hold violations found.
  eco: repaired, 42 pins over slew, 0 over capacitance, setup 0.018 ns, hold 0.094 ns
  eco: 186 cells new, resized or moved, 677 nets to route

The figures after repair count the nets that repair changed with no wire, so
they are only a guide.

Run t6 was stopped after 11 passes of the ECO's routing, with 382 router
violations left (29,716 after the first pass, then 15,354, 13,559, 6,817,
3,208, 2,043, 1,238, 1,034, 845, 743 and 382), to give the cores to the release
run, which runs the same stage on the same database.

release_5: make signoff with the stage
--------------------------------------

``make signoff`` started on a clean clone of 6214f79, whose first version of
the stage held the misread nets as special wires. Before the stage began,
the clone was brought to 5230e24, whose changes from 6214f79 are the ECO
scripts and the Makefile's ECO recipe only, so every earlier stage is that
of both commits. The flow up to routing reproduced release_4: the synthesized
netlist is the same file, and the stage's first report is the one above, line
for line, with the same 186 cells and 677 nets. The first routing attempt
stopped on the same DRT-1231 pin and the second went on.

The ECO's detailed routing needed 29 passes to reach no violation, where
release_4's routing of the whole design needed 15. Its passes left::

  29,716  15,354  13,559  6,817  3,208  2,043  1,238  1,034  845  743
     382     278     253    163    158    151    151    362   79   38
      22      21      21     18     18     18      6      6    0

Antenna checking then found 41 nets (50 pins) over the ratio, and the
routing after antenna repair began again from 4,054 violations, and after
16 passes it still had 60 (1,715, 1,448, 835, 450, 416, 359, 254, 249, 238,
175, 147, 109, 67, 60 and 60 after the first). The run was still in that
routing when the session ended, so release_5 has no routed ECO layout, no
sign-off figure and no own-check result.

What the stage must still show
------------------------------

* Routing time. The ECO changes 186 cells and routes 677 nets again, and
  its routing takes longer than the whole design's did: the passes stalled
  near 150 violations for five passes, and antenna repair after it restarts
  the router from several thousand. Repair with the 10% margin
  resizes 171 drivers for 229 pins, where 115 are over the limit, and each
  resized cell moves and takes its nets with it. A repair that changes only
  the nets over the limit would route fewer nets in the exchange cache, where
  global routing is already short of room.
* A repair without the margin (run m0, same database, stage up to the
  edited database only) changes 25 cells and 87 nets instead of 186 and 677,
  and leaves 48 pins over by its estimate instead of 42::

    [INFO RSZ-0034] Found 49 slew violations.
    [INFO RSZ-0039] Resized 23 instances.
    [INFO RSZ-0038] Inserted 1 buffers in 49 nets.
    eco: repaired, 48 pins over slew, 0 over capacitance, setup 0.029 ns, hold 0.094 ns

  Of those 48, 20 are output ports (18 ``ser_`` and 2 ``scan_out``, worst
  ``ser_data[13]`` at 1.86 ns), 14 antenna diodes and 14 other pins. Design
  repair does not buffer the long routed wire from a port buffer to its pin,
  so the ports need repeaters placed along their routes, or port buffers
  placed near the pins (``runs/rc_1.rst``).
* Where the last violations lie. The router writes its report only at the
  end, so it was not read.
* The slew, capacitance and timing figures of the routed ECO layout, from the
  stage's own extraction and from sign-off. Until then the pending rows keep
  release_4's figures.

Not checked
-----------

No trial reached a routed ECO layout, so the insertion delay, port skew, hold
and IR drop after the ECO are not known. SRAM timing rests on the typical
view with a 10% derate, so the figures that cross an SRAM are estimates.
