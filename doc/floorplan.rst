Floorplan
=========

The full-device route fixes the multipliers and block RAMs of every
multiplier-heavy unit, the captures and the transmit chain in a rectangle
beside their own sites, and the placer pulls each unit's logic after them.
The reset copies and settings registers are held in the region they feed,
and the QSPI port under its bank.
Without regions the placer spreads each unit over the die. In the run
record *Top-level place and route 2* the front end's timing loop sat in
the bottom rows and the multipliers of one interpolator 70 rows higher,
and unit paths that reach 115 to 152 MHz out of context fell to 87 MHz on
the device, about 80% of it routing. The regions are set by
``flow/floorplan.py``, which nextpnr-ecp5 runs with ``--pre-place`` before
placement, and ``flow/pnr.sh`` uses it by default.

Device geometry
---------------

The LFE5U-85F fabric is 123 columns (x 2 to 124) by 85 rows of tiles, with
8 LUTs and 8 flops in every tile, 83,640 of each. Seven more rows hold hard
blocks instead of logic. Each of them has 52 sites in 26 pairs at the same x
positions (x 4 and 5, 8 and 9, and so on to 118 and 119, with the centre
clock spine between x 63 and 69).

==========  ===========  =====  ===================
Resource    Rows (y)     Sites  Used by the design
==========  ===========  =====  ===================
MULT18X18D  10, 34, 58   156    109 (70%)
DP16KD      22, 46, 70,  208    79 (38%)
            82
==========  ===========  =====  ===================

No multiplier lies below row 58, so the lower quarter of the die (y 59 to
93) can only hold units without multipliers. The pin plan puts the I/O on
the four edges as follows (x 0 is the left edge, y 0 the top edge).

=====================  ====  ======  ====================
Interface              Bank  Edge    Tiles of the pads
=====================  ====  ======  ====================
ADC0                   7     left    x 0, y 35 to 44
ADC1                   6     left    x 0, y 47 to 56
DAC0, DAC1, DAC clock  3     right   x 126, y 59 to 92
RGMII and MDIO         0     top     x 45 to 65, y 0
QSPI and interrupt     1     top     x 71 to 80, y 0
Reference clock        1     top     x 121, y 0
Converter control      4     bottom  x 110 to 119, y 95
=====================  ====  ======  ====================

The multipliers decide the plan. At 80% of the sites in a region, a unit
with *n* multipliers needs 1.25\ *n* sites, which in one multiplier row is
0.63\ *n* pairs or about 2.9\ *n* columns. The unmixer's 39 multipliers
would need 113 of the 123 columns of one row, so it takes two rows, and the
front end and FIR of one branch (28 multipliers) cannot share one row
either.

Regions
-------

The receive chain runs from the ADC banks on the left towards the right,
and the back end sits in the top band under the RGMII and QSPI banks. The
front ends of the two branches lie against their ADC banks, branch 0 on
row 34 and branch 1 on row 58, with the shared timing loop between them.
The FIR of branch 0 takes row 10 above its front end and the FIR of branch
1 the next five pairs of rows 34 and 58. The unmixer takes the right-hand 13
pairs of rows 34 and 58, and the back end row 10 from x 38 to the right
edge, with one stream's carrier loop and rotator on each half. The transmit
chain sits at the lower right beside bank 3.

Coordinates are tiles, inclusive. The sites are the multiplier and block
RAM sites inside the region. The utilization counts every cell of the unit
against the region, including the cells of any region inside it, although
most of the logic is not held there. The figures are for the
netlist of the run record *Floorplan 1*, those of the egress, the estimator
and the controller for the netlist of *Top-level place and route 13 to 15*.

==================================  ==========  ===========  ========  =========  =====  =====
Unit (cell prefix)                  Region      x            y         Sites M/R  LUT    M/R
==================================  ==========  ===========  ========  =========  =====  =====
``receive.branch[0]`` (FIR 0)       fir0        2 to 46      2 to 22   20 / 20    29%    16 / 1
``receive.resampler.branch[0]``     front_end0  2 to 37      22 to 45  16 / 16    42%    12 / 1
``receive.resampler.timing``        timing      2 to 37      35 to 57  0 / 16     32%    0 / 0
``receive.resampler.branch[1]``     front_end1  2 to 37      46 to 69  16 / 16    41%    12 / 1
``receive.branch[1]`` (FIR 1)       fir1        38 to 60     34 to 69  20 / 10    33%    16 / 1
``unmix``                           unmixer     61 to 124    34 to 69  52 / 26    67%    39 / 5
``backend``                         back_end    38 to 124    2 to 33   36 / 36    76%    12 / 6
``backend.carrier0``, ``rotate0``   back_end0   38 to 81     2 to 33   18 / 18    27%    6 / 3
``backend.carrier1``, ``rotate1``   back_end1   82 to 124    2 to 33   18 / 18    26%    6 / 3
``capture0``, ``samples.fifo0``     capture0    2 to 11      30 to 49  4 / 4      32%    0 / 1
``capture1``, ``samples.fifo1``     capture1    2 to 11      40 to 61  4 / 4      26%    0 / 1
``transmit``                        transmit    92 to 124    71 to 93  0 / 13     35%    0 / 2
``host.port``                       qspi        66 to 86     2 to 7    0 / 0      9%     0 / 0
``egress``                          egress      16 to 46     11 to 24  0 / 14     77%    0 / 8
``backend.estimator``               estimator   47 to 76     12 to 33  0 / 12     70%    0 / 0
``backend.control``                 control     20 to 46     25 to 42  12 / 0     63%    0 / 0
==================================  ==========  ===========  ========  =========  =====  =====

Both FIRs fill 80% of their multiplier sites, the unmixer 75%. The whole
back end, with its two stream regions inside, would fill 76% of the LUTs of
its region. The egress's block RAMs are held under the RGMII pins, so that
its frame buffer logic, which follows them, lies between them and the MAC at
the pins; left free they went to row 82, and the buffer's reads into the
MAC crossed the die (worst ``clk_sys`` path on 4 of the 16 finished seeds of
routes 8 to 12). The estimator has no multiplier or RAM to hold it, and its
CORDIC stretched over 60 to 70 rows between its inputs and the controller
(worst path on 9 of those seeds), so its logic is held in a region of its
own between the controller and the stream rotators. With those two held,
the worst path of every seed ran through the acquisition controller's
decision into ``restart_state``, whose flops the host's status read pulled
30 columns away from the decision logic (*Top-level place and route 13 to
15*), so the controller's logic is held too, in a region beside the
estimator's. The decoders, the ingress, the host block with the snapshot
buffer, the pilot stamps and the byte packing have no region and take the
lower band and whatever the units leave.

How cells are assigned
----------------------

nextpnr names every cell by its flattened hierarchical path, so the script
matches the prefixes of the table, the longest prefix first. Cells that
synthesis named after a top-level net, and the carry cells that the packer
makes (``$nextpnr_CCU2C_*``), count for the region that most of their nets
name. Synthesis names a LUT after a net next to it, which may belong to
another unit: in the netlist of *Top-level place and route 16 to 18* two
LUTs of the frame sync's next phase, fed by its confirmation and the
controller's stop, bore the controller's name, and held in the controller's
region they put two routes of 1.3 ns into the frame sync's worst loop. So a
LUT whose name gives it a held region, but none of whose input drivers and
output loads lie in that region, takes the region most of those cells have,
or none (three LUTs in that netlist). Carry chains, wide multiplexers and
distributed RAMs are placed as one cluster, so a cluster counts for the region that most of its cells
have. Four kinds of cells are held in their region and get the attribute
``BEDROCK_REGION``, 507 in the netlist of *Floorplan 1*, 9,618 with the
estimator and the controller in the netlist of *Top-level place and route
13 to 15* and 9,779 in that of *Top-level place and route 16 to 18*:

* every MULT18X18D and DP16KD of a unit with a region;
* every top-level flop with at least 90% of its loads in one region, which
  is what puts each reset copy and each settings register beside the unit
  it serves (131 flops);
* all cells of the QSPI port, so that its input registers sit under bank 1;
* all cells of the frequency estimator and of the acquisition controller.

Other logic is not held, see the known limits. I/O cells, clock buffers and
everything that the LPF already fixes are left alone.

The script stops nextpnr with an error, before any placement, in three
cases:

* a cell prefix of the table matches no cell, which is how a renamed
  instance shows up;
* a region, counting the regions inside it, or a group of overlapping
  regions is more than 80% full in LUTs, flops, distributed RAM,
  multipliers or block RAMs;
* a region has cells of a kind for which it holds no site.

It prints the utilization of every region on standard output, which
``flow/pnr.sh`` keeps in ``stage.txt`` of each seed. The seed summary of
``flow/timing_report.py`` checks from the routed design that every cell
with a region lies inside it and fails otherwise, and
``flow/placement_png.py`` outlines the regions in black on the placement
picture.

Fixed sites of the trackers' crossings
--------------------------------------

Each tracker's parity must reach its first flop within 0.3 ns of every
Gray bit of the same count (*Baseband specification*, Clock crossings).
Left to the placer, the ingress tracker's 16 first flops spread over 13
tiles, each pulled towards its own loads, and the Gray bits' routes
differed by up to 1.05 ns among themselves (run record *Top-level place
and route 8*). The script therefore places these registers itself, through
the ``BEL`` attribute, which the placer takes as fixed:

==============================  ================================  ===========  ===========
Tracker                         First flops                       Sources      First flops
==============================  ================================  ===========  ===========
ingress (``clk_eth_rx`` to      ``ingress.core.tracker``          x 72,        x 73,
``clk_dac``)                    ``count_sync.meta``,              y 50 to 54   y 50 to 54
                                ``parity_meta``
pilot stamp (``clk_adc0`` to    ``stamps.gray_first``,            x 10, y 50   x 11, y 50
``clk_sys``)                    ``parity_first``
==============================  ================================  ===========  ===========

The Gray bits come first, then the parity, four to a tile in slices A to D
and one per slice (flop 0), so that no two registers of different clock
edges share a slice. Each source sits in the same slice position one column
to the left of its first flop. The LUT that feeds a source goes with it
(LUT 0 of the slice), because the packer joins the two and the placer moves
them as one. Every source is a flop fed by a LUT of its own or by another
flop: the ingress count's Gray bit 0 and the pilot stamp count's three Gray
bits come from instantiated LUT4s, because written as logic synthesis fed
the first from the counter's adder and the stamp's bit 2 from the binary
count's bit 2, which put those flops with their carry chains, where the
script cannot fix them. A source that a carry chain feeds would still be
left with its chain and its first flop given the attribute ``BEDROCK_NEAR``,
to be moved next to its source before routing where a free site is left;
no source of this netlist is one. The fixed cells get the attribute
``BEDROCK_SITE``.

The fixed sites do not bound the skew by themselves, because the router
has no skew target: a one-tile hop took 0.775 to 1.435 ns depending on the
wires chosen, and with each source and its first flop in one tile
(route 12) the Gray bits' delays still spread over 0.705 to 1.340 ns. The parity crossings passed on seeds 2
and 3 of route 11 and failed on seeds 1 and 4 (*Top-level place and route 11
and 12*).

Before routing
--------------

The static placer's legalizer can leave a held cell outside its region: in
*Top-level place and route 8* a DP16KD of the first FIR lay three to seven
columns to the right of its region on every seed, and capture and settings
registers one to three tiles outside theirs. ``flow/region_repair.py``,
which nextpnr-ecp5 runs with ``--pre-route``, moves each such cell to the
nearest free site inside its region where the slice stays valid, a flop
together with the LUT of its slice, and reports a cell it cannot move. It
first moves each ``BEDROCK_NEAR`` flop next to its source, and it reports
every fixed-site cell that is not at its ``BEDROCK_SITE``. Both
reports go to ``stage.txt`` of each seed, and the seed summary judges the
result from the routed design.

Running without the floorplan
-----------------------------

``PNR_FLOORPLAN=none make pnr`` places with no regions, fixed sites or
repair into ``seed-N-no-floorplan``, and ``PNR_FLOORPLAN=path`` takes
another script. The stamp of a route includes the floorplan script and the
repair script, so a changed region reruns the route.

Results
-------

The run records *Floorplan 1* and *Floorplan 2* compare placements of the
netlist of commit 61307d1 without regions, with the hard blocks alone held
(the first floorplan, commit 2061fd7) and with the registers and the QSPI
port held as well (the floorplan above, commit a56d22e).

=====================  ===========  ===========  ===========  ===========  ===========  ===========
Seed                   1            1            1            2            2            2
Floorplan              none         first        second       none         first        second
=====================  ===========  ===========  ===========  ===========  ===========  ===========
Wire length            464,819      366,799      402,535      462,440      376,201      391,855
``clk_sys`` (MHz)      61.41        70.72        77.24        61.77        65.81        71.11
``clk_host`` (MHz)     155.11       146.50       240.73       199.16       140.27       244.02
=====================  ===========  ===========  ===========  ===========  ===========  ===========

The frequencies are the placer's estimates. Only the first floorplan has
been routed. On seed 1 it reaches 99.48 MHz on ``clk_sys`` and meets
every other clock, and router1 finished it in 1,667 s. The route of the
same netlist and seed without regions, under a similar machine load, still
had 45,605 arcs to route after 5,979 s. The worst ``clk_sys`` paths of that
route are the back end controller's ten LUT levels inside 9 by 9 tiles and
the reset copies of the back end and the unmixer, which the second
floorplan holds in their regions.

Known limits
------------

The logic of most units is not held. The static placer does not see regions
in its analytic phase, and only its legalizer keeps a cell inside its
region, searching outward from the cell's unconstrained position. With the
logic of every unit in its region, legalization had not finished after 39
minutes, and with only the logic of the captures, RGMII, QSPI and DAC output
in regions it had not finished after 20 minutes, against under three minutes
with only the hard blocks constrained. The estimator's and the controller's
logic, all on ``clk_sys``, legalized in their regions on every seed of route
15 and on three of five seeds of route 14, where the other two stalled in
legalization as one seed of four did in most earlier routes. The logic
therefore follows its hard blocks only as far as the wire length pulls it.
A logic region for the frame sync (x 12 to 51, y 71 to 92, where route 15
had placed most of it) lowered ``clk_sys`` to 89.37 to 96.09 MHz on three
seeds and one seed failed strict legalization (*Top-level place and route
16 to 18*), so the frame sync has no region.
In the placement of *Floorplan 1*, 91% of the logic of front end 0 and 92%
of back end stream 1 lie inside their regions, but only 32% of the back
end's shared logic (frame sync, estimator and controller), which has no
multiplier to hold it, and 42% to 45% of the FIRs.

With the QSPI port and the RGMII pins' logic held, legalization takes the
usual few minutes, but with the captures' logic held it again did not
finish, so the capture regions at the left edge stall it (the DAC output's
region was not tried alone). The RGMII pins' logic in a region at bank 0
lowered the estimates of ``clk_sys`` and ``clk_eth_rx`` on seed 1 (run
record *Floorplan 2*), so the captures, the DAC output and RGMII have no
logic region of their own.

In the route of *Floorplan 1*, before the QSPI port had its region, the
host block sat at the upper left around the snapshot buffer's block RAMs
and the QSPI pads reached their registers in 2.34 to 4.79 ns, beyond the
2.3 ns of the host port's budget. The second floorplan places the port's
registers under bank 1, but it has not been routed yet.
