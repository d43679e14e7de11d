Pin and bank plan
=================

The baseband sits on an LFE5U-85F-8BG756, the 756-ball CABGA package. The radio connectors are on two opposite edges of the board, so both ADCs come in on the left side of the device (banks 7 and 6) and both DACs leave on the right side (bank 3). Ethernet and the host port use the top banks, and the slow control lines use the one bottom bank that has user I/O. Every ball, bank, differential pair, DQS group and pin function below comes from the Trellis database (``ECP5/LFE5U-85F/iodb.json``, package ``CABGA756``), and ``scripts/pins/check_pins.py`` compares the plan against it.

The plan itself is kept in three tables under ``constraints/``. ``ports.csv`` has one row per port bit, ``banks.csv`` one row per bank and ``clocks.csv`` one row per clock constraint. ``scripts/pins/gen_lpf.py`` writes ``constraints/bedrock.lpf`` and the port table at the end of this document from them, so a pin is changed in ``ports.csv`` and never in the LPF.

Banks
-----

=====  ======  =====  ============================================================
Bank   Side    VCCIO  Use
=====  ======  =====  ============================================================
7      left    2.5 V  ADC0, DCO on PCLKT7_0, all six pairs in DQS group 41
6      left    2.5 V  ADC1, DCO on PCLKT6_0, all six pairs in DQS group 53
3      right   2.5 V  DAC0 and DAC1 (ten true LVDS output pairs), DAC clock on the LRC PLL input
2      right   2.5 V  spare
0      top     2.5 V  RGMII (RXC on PCLKT0_0), MDC, MDIO and the PHY reset
1      top     3.3 V  QSPI host port (SCK on PCLKT1_0), interrupt, 125 MHz reference on the URC PLL input
4      bottom  3.3 V  ADC power-down, DAC reset and transmit enable, four LEDs
8      bottom  -      configuration pins, no user ports
=====  ======  =====  ============================================================

Bank 5 has no balls in this package, and the JTAG pins are dedicated balls that the database does not list as user I/O. The supply of bank 8 follows the configuration interface and is not part of this plan.

Converter interfaces
--------------------

Each ADC sends six LVDS pairs: the 200 MHz bit clock (DCO), the 80 MHz frame clock (FCO) and four data lanes. The DCO goes into the PCLK pin of its bank, because the left-side edge clock inputs can be driven directly from PCLKT6_0/1 and PCLKT7_0/1 (and from the ULC and LLC PLLs). That keeps the bit clock off the fabric on its way to ECLKSYNC. The other five pairs sit in the same DQS group as the DCO, in the rows given below, so that the pin-to-IDDRX2F paths of one ADC are alike and the deskew taps can cover what is left.

======  ==========  ===========  ================  =================  =============================
ADC     DCO (P/N)   DQS group    Rows used         Pairs left free    Edge clock and divider
======  ==========  ===========  ================  =================  =============================
ADC0    P6 / P7     LDQ41        35, 38, 41, 44    N6/N7 (PCLKT7_1),  bank 7 ECLK0, CLKDIV_L0
                                                   J7/J6 (VREF1_7)
ADC1    R7 / T7     LDQ53        47, 50, 53, 56    P5/P4 (PCLKT6_1),  bank 6 ECLK1, CLKDIV_L1
                                                   U4/V4 (VREF1_6)
======  ==========  ===========  ================  =================  =============================

The two left-side dividers take one edge clock each. In the Trellis ``ECLK_L`` tile, CLKDIV_L0 selects between ECLK0 of bank 6 and ECLK0 of bank 7, and CLKDIV_L1 between the two ECLK1s. ADC0 must therefore run on ECLK0 and ADC1 on ECLK1 (or the other way round), never both on the same index. The spare PCLKT7_1 and PCLKT6_1 pairs are kept free as second clock inputs on the ADC edge.

Every ADC pair has the on-chip 100 ohm resistor enabled (``DIFFRESISTOR=100``). The resistor exists only on the true pin (PIOA or PIOC) of left and right banks, which is where every ADC pair is named.

The DACs take ten pairs: four lanes and a forwarded bit clock each. True LVDS drivers exist only on the A pin of an A/B pair on the left and right sides, so all ten are A pins of bank 3 with the B pin as the complement and nothing else on it. DAC0 uses rows 59 to 71 and DAC1 rows 74 to 86. Each forwarded clock is the middle pair of its five, so the board can match the lanes to the clock with short length differences. The DAC clock comes in on LRC_GPLL0T_IN (AD32, complement AE32), the dedicated input of the lower-right PLL, and that PLL feeds ECLKSYNC and CLKDIVF of bank 3. The DAC clock pair has no on-chip resistor, as fixed for the top-level ports, so the board must terminate it. AD32 is a C pin of a right bank, so ``DIFFRESISTOR=100`` could be enabled there if the board leaves the resistor out.

Other interfaces
----------------

RGMII is placed around PCLKT0_0 (C17), which carries RXC. The receive pins are next to it in columns 15 and 16 of the ball grid and the transmit pins follow towards column 14, all in rows A to F. The RGMII outputs use ``SLEWRATE=FAST`` and no DRIVE setting (see the notes on nextpnr below). MDIO has a weak pull-up, which only keeps the line defined, since the management bus needs its usual pull-up resistor on the board.

The QSPI clock comes in on PCLKT1_0 (A18) with CS_n and the four data lines beside it. SCK has a weak pull-down and CS_n a weak pull-up, so a released bus holds the command decoder in reset. Each data line is taken in the input register of its own I/O cell behind a DELAYG, and the out-of-context route of the port on these balls puts both in the SIOLOGIC of each ball. The 125 MHz reference goes to URC_GPLL1T_IN (B29) in bank 1, the input of the upper-right PLL that makes ``clk_sys``.

Bank 4 is the only user bank on the bottom edge and lies at its right end. The ADC power-down lines therefore cross the board to the ADC edge, which is harmless for static control lines.

Clocks
------

Every clock has a ``FREQUENCY`` statement in the LPF. The six clock ports are constrained at their pins and the internal clocks by net name, so the top level must keep exactly these net names.

==============  =====  ==================================================  ==================
Clock           MHz    Source                                              Pin
==============  =====  ==================================================  ==================
``clk_sys``     125    EHXPLL_UR on ``ref_clk``                            B29, URC_GPLL1T_IN
``eclk_adc0``   200    ECLKSYNC, bank 7 ECLK0, on ``adc0_dco``             P6, PCLKT7_0
``clk_adc0``    100    CLKDIV_L0, ``eclk_adc0`` / 2
``eclk_adc1``   200    ECLKSYNC, bank 6 ECLK1, on ``adc1_dco``             R7, PCLKT6_0
``clk_adc1``    100    CLKDIV_L1, ``eclk_adc1`` / 2
``eclk_dac``    200    EHXPLL_LR on ``dac_clk`` (80 MHz), ECLKSYNC bank 3  AD32, LRC_GPLL0T_IN
``clk_dac``     100    CLKDIVF of bank 3, ``eclk_dac`` / 2
``clk_eth_rx``  125    ``eth_rxc``                                         C17, PCLKT0_0
``clk_host``    50     ``qspi_sck``                                        A18, PCLKT1_0
==============  =====  ==================================================  ==================

Device rules used
-----------------

The plan rests on the following device facts. The Trellis database was read directly, and the published sources were looked up by title.

* PIOA/PIOB and PIOC/PIOD form the differential pairs, and the true LVDS driver is connected only to the A/B pair. The top and bottom sides are built from groups of eight I/Os meant mainly for 3.3 V, the left and right sides from groups of sixteen that each hold one DQS group. This is stated in the ECP5 and ECP5-5G sysIO Usage Guide (TN1262), section sysIO Buffer Overview.
* DQS groups exist on the left and right sides only, as the ECP5 and ECP5-5G High-Speed I/O Interface technical note (FPGA-TN-02035) states in section DQS Grouping.
* The Trellis tile database agrees and is more precise. ``OUTPUT_LVDS`` appears only for PIOA of the ``PICL1`` and ``PICR1`` tiles, ``INPUT_LVDS`` for PIOA and PIOC of those tiles, and the top tiles offer only the emulated ``OUTPUT_LVDS25E``. ``DIFFRESISTOR`` (OFF or 100) exists only for PIOA and PIOC of ``PICL1`` and ``PICR1``. IDDRX2 and ODDRX2 modes exist on all four PIOs of the left and right sides.
* The left-side edge clock inputs select among PCLKT6_0, PCLKT6_1, PCLKT7_0, PCLKT7_1, the ULC and LLC PLL outputs and fabric, and the right side likewise among PCLKT2_x, PCLKT3_x and the URC and LRC PLLs (Trellis tiles ``ECLK_L`` and ``ECLK_R``). nextpnr lists ECLKSYNC0/1 for each of banks 7, 6, 3 and 2, and two CLKDIVF per side.
* The PLL input pins in this package are ULC_GPLL0T_IN (C5, bank 7), ULC_GPLL1T_IN (B3, bank 0), URC_GPLL0T_IN (C28, bank 2), URC_GPLL1T_IN (B29, bank 1), LLC_GPLL0T_IN (AD1, bank 6) and LRC_GPLL0T_IN (AD32, bank 3), from the pin functions in ``iodb.json``.

nextpnr and the LPF
-------------------

We checked the LPF of commit 26810ab with nextpnr-ecp5 0.11.1 and Yosys 0.69 on a throwaway top level that instantiates every port, with IDDRX2F on all ADC lanes, ODDRX2F on all DAC pairs, both PLLs and the three edge clocks. That design is not kept in the repository. The command was::

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json top.json \
        --lpf constraints/bedrock.lpf --textcfg top.cfg --threads 2

It placed and routed with no warnings, ecppack accepted the result, constrained all fifteen clocks, put the DAC PLL on EHXPLL_LR and the system PLL on EHXPLL_UR, and set ``DIFFRESISTOR 100`` on all twelve ADC pairs in the bitstream text. The remaining observations come from copies of the LPF with one line changed and from a two-port test design, run the same way. They show the following behaviour, which the top level and the checker have to allow for:

* ``BANK n VCCIO v V`` is accepted and ignored. nextpnr derives each bank voltage from the I/O types and stops on a mix (``incompatible IO voltages 3V3 and 2V5 on bank 0``). The statements are kept for the Lattice tools and for the checker.
* ``LOCATE`` and ``IOBUF`` for a port that does not exist are ignored without a message, and ``FREQUENCY NET`` for a missing net only gives a warning. The checker therefore compares the LPF with the real port list and with the required clock list.
* ``DRIVE`` on a 2.5 V output gives ``Trellis limitation: DRIVE can only be set on 3V3 IO pins`` and is dropped, so the plan sets DRIVE only on 3.3 V pins. The 2.5 V outputs get the Trellis default drive.
* An LVDS output placed on a C pin passes nextpnr, which writes ``PIOC.BASE_TYPE OUTPUT_LVDS``. The database has no bits for that setting, and ecppack then stops with ``cannot set OUTPUT_LVDS``. ``DIFFRESISTOR`` on an output passes nextpnr and ecppack, and would load the driver with 100 ohm across the pair. A differential output on a B pin is refused (``cannot place differential IO at location PIOB``). The checker catches all three.
* nextpnr promotes each edge clock to the first free ECLK of its bank, so with plain ECLKSYNCB instances both ADCs land on ECLK0 and packing stops with ``failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI``. Feeding ADC1's DCO through ECLKBRIDGECS (both inputs on ``adc1_dco``) before its ECLKSYNCB makes nextpnr choose ECLK1 of bank 6, and the run then completes. The ADC capture at the top level needs the same arrangement, or another way of putting ADC1 on ECLK1. Note that the bridge adds insertion delay to the ADC1 bit clock that ADC0 does not see, so the capture budget of ADC1 must include it.

Checks
------

``python3 scripts/pins/check_pins.py`` runs one check per rule and ends with ``pins: N passed, N failed``. Without ``--top`` it takes the port list from ``ports.csv``, and with ``--top FILE`` it reads ``bedrock_top`` through Yosys. ``scripts/pins/test_check_pins.sh`` runs it on the committed LPF and on every bad case in ``tests/cases/pins/``, each of which must fail with its expected message.

=====================  ====================================================================================
Rule                   Checked
=====================  ====================================================================================
lpf-syntax             every statement is a BANK, FREQUENCY, LOCATE or IOBUF statement the checker can parse
generated              the LPF is exactly what gen_lpf.py writes from the three tables
doc-table              the port table below is exactly what gen_lpf.py writes
plan-table             bank, complement ball, pin function and DQS group in ports.csv match the database, and banks.csv has the right sides
ports-located          every port bit has exactly one LOCATE
ports-io-type          every port bit has exactly one IO_TYPE
ports-known            no LOCATE, IOBUF or FREQUENCY PORT names a missing port, and with ``--top`` the directions agree with ports.csv
balls                  every ball is a user I/O of CABGA756 and lies in the bank the plan gives
config-pins            no port is in bank 8
unique-balls           no ball carries two ports, counting the complement ball of every differential port
sides                  ADC0 pairs in bank 7, ADC1 pairs in bank 6 (left), DAC pairs and the DAC clock in bank 3 (right)
differential           differential ports are named by an A or C pin, true LVDS outputs sit on A pins of left or right banks
termination            DIFFRESISTOR only on differential inputs at A or C pins of left and right banks, TERMINATION only on SSTL or HSUL there
vccio                  one BANK statement per bank at the board voltage, and every I/O type matches its bank voltage
clock-pins             DCOs on PCLKT7_x and PCLKT6_x, RXC on PCLKT0_x, SCK on PCLKT1_x, DAC clock on the LRC PLL input, reference on the URC PLL input in bank 1
clock-constraints      exactly the six port and nine net frequencies of the clock table
dqs-groups             every ADC pair in the DQS group of its DCO
=====================  ====================================================================================

Port table
----------

Ball N is the complement ball of a differential pair. Pin function and DQS group are the database entries for the ball. The LPF names only the true ball of a pair.

.. begin port table, generated by scripts/pins/gen_lpf.py from constraints/ports.csv

===========  =====  ====  ======  ====  ========  =================================  =============  ======  =====================================
Port         Dir    Ball  Ball N  Bank  I/O type  Attributes                         Pin function   DQS     Use
===========  =====  ====  ======  ====  ========  =================================  =============  ======  =====================================
adc0_dco     in     P6    P7      7     LVDS      DIFFRESISTOR=100                   PCLKT7_0       LDQ41   bit clock 200 MHz on bank 7 ECLK0
adc0_fco     in     N3    N4      7     LVDS      DIFFRESISTOR=100                   GR_PCLK7_1     LDQS41  frame clock 80 MHz captured as a lane
adc0_d[0]    in     L7    L6      7     LVDS      DIFFRESISTOR=100                   GR_PCLK7_0     LDQ41   lane 0 = I[9:5]
adc0_d[1]    in     K6    K7      7     LVDS      DIFFRESISTOR=100                   -              LDQ41   lane 1 = I[4:0]
adc0_d[2]    in     K5    L4      7     LVDS      DIFFRESISTOR=100                   -              LDQ41   lane 2 = Q[9:5]
adc0_d[3]    in     H6    H5      7     LVDS      DIFFRESISTOR=100                   -              LDQ41   lane 3 = Q[4:0]
adc1_dco     in     R7    T7      6     LVDS      DIFFRESISTOR=100                   PCLKT6_0       LDQ53   bit clock 200 MHz on bank 6 ECLK1
adc1_fco     in     R6    T6      6     LVDS      DIFFRESISTOR=100                   GR_PCLK6_0     LDQ53   frame clock 80 MHz captured as a lane
adc1_d[0]    in     U6    U7      6     LVDS      DIFFRESISTOR=100                   GR_PCLK6_1     LDQ53   lane 0 = I[9:5]
adc1_d[1]    in     R4    T5      6     LVDS      DIFFRESISTOR=100                   -              LDQS53  lane 1 = I[4:0]
adc1_d[2]    in     T4    U5      6     LVDS      DIFFRESISTOR=100                   -              LDQ53   lane 2 = Q[9:5]
adc1_d[3]    in     V6    V7      6     LVDS      DIFFRESISTOR=100                   -              LDQ53   lane 3 = Q[4:0]
dac_clk      in     AD32  AE32    3     LVDS      -                                  LRC_GPLL0T_IN  RDQ89   DAC sample clock 80 MHz to EHXPLL_LR
dac0_d[0]    out    P31   P30     3     LVDS      -                                  -              RDQ65   lane 0 = I[9:5]
dac0_d[1]    out    N32   P32     3     LVDS      -                                  -              RDQ65   lane 1 = I[4:0]
dac0_bclk    out    R32   T31     3     LVDS      -                                  -              RDQS65  forwarded bit clock 200 MHz
dac0_d[2]    out    T32   U32     3     LVDS      -                                  -              RDQ65   lane 2 = Q[9:5]
dac0_d[3]    out    Y26   Y27     3     LVDS      -                                  -              RDQ77   lane 3 = Q[4:0]
dac1_d[0]    out    Y29   W29     3     LVDS      -                                  -              RDQ77   lane 0 = I[9:5]
dac1_d[1]    out    AB28  AB27    3     LVDS      -                                  -              RDQS77  lane 1 = I[4:0]
dac1_bclk    out    AD27  AE27    3     LVDS      -                                  -              RDQ77   forwarded bit clock 200 MHz
dac1_d[2]    out    AB30  AB29    3     LVDS      -                                  -              RDQ89   lane 2 = Q[9:5]
dac1_d[3]    out    W31   Y32     3     LVDS      -                                  -              RDQ89   lane 3 = Q[4:0]
eth_rxc      in     C17   -       0     LVCMOS25  PULLMODE=NONE                      PCLKT0_0       -       RGMII receive clock 125 MHz
eth_rx_ctl   in     D16   -       0     LVCMOS25  PULLMODE=NONE                      -              -       -
eth_rxd[0]   in     C16   -       0     LVCMOS25  PULLMODE=NONE                      -              -       -
eth_rxd[1]   in     F16   -       0     LVCMOS25  PULLMODE=NONE                      -              -       -
eth_rxd[2]   in     E16   -       0     LVCMOS25  PULLMODE=NONE                      -              -       -
eth_rxd[3]   in     C15   -       0     LVCMOS25  PULLMODE=NONE                      -              -       -
eth_txc      out    A15   -       0     LVCMOS25  SLEWRATE=FAST                      -              -       RGMII transmit clock 125 MHz
eth_tx_ctl   out    F15   -       0     LVCMOS25  SLEWRATE=FAST                      -              -       -
eth_txd[0]   out    D15   -       0     LVCMOS25  SLEWRATE=FAST                      -              -       -
eth_txd[1]   out    B14   -       0     LVCMOS25  SLEWRATE=FAST                      -              -       -
eth_txd[2]   out    A14   -       0     LVCMOS25  SLEWRATE=FAST                      -              -       -
eth_txd[3]   out    D14   -       0     LVCMOS25  SLEWRATE=FAST                      -              -       -
eth_mdc      out    C14   -       0     LVCMOS25  SLEWRATE=SLOW                      -              -       management clock
eth_mdio     inout  F14   -       0     LVCMOS25  SLEWRATE=SLOW PULLMODE=UP          -              -       management data
eth_rst_n    out    E14   -       0     LVCMOS25  SLEWRATE=SLOW                      -              -       PHY reset
qspi_sck     in     A18   -       1     LVCMOS33  PULLMODE=DOWN                      PCLKT1_0       -       host clock 50 MHz
qspi_cs_n    in     A19   -       1     LVCMOS33  PULLMODE=UP                        -              -       -
qspi_io[0]   inout  B19   -       1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=UP  -              -       -
qspi_io[1]   inout  C19   -       1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=UP  -              -       -
qspi_io[2]   inout  D19   -       1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=UP  -              -       -
qspi_io[3]   inout  E19   -       1     LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=UP  -              -       -
host_irq_n   out    F19   -       1     LVCMOS33  DRIVE=4 SLEWRATE=SLOW              -              -       interrupt
ref_clk      in     B29   -       1     LVCMOS33  PULLMODE=NONE                      URC_GPLL1T_IN  -       reference 125 MHz to EHXPLL_UR
adc_pdn[0]   out    AG28  -       4     LVCMOS33  DRIVE=4 SLEWRATE=SLOW              -              -       ADC0 power-down
adc_pdn[1]   out    AG29  -       4     LVCMOS33  DRIVE=4 SLEWRATE=SLOW              -              -       ADC1 power-down
dac_reset_n  out    AJ28  -       4     LVCMOS33  DRIVE=4 SLEWRATE=SLOW              -              -       -
dac_txen     out    AH28  -       4     LVCMOS33  DRIVE=4 SLEWRATE=SLOW              -              -       -
led[0]       out    AH30  -       4     LVCMOS33  DRIVE=8 SLEWRATE=SLOW              -              -       -
led[1]       out    AG30  -       4     LVCMOS33  DRIVE=8 SLEWRATE=SLOW              -              -       -
led[2]       out    AH32  -       4     LVCMOS33  DRIVE=8 SLEWRATE=SLOW              -              -       -
led[3]       out    AG32  -       4     LVCMOS33  DRIVE=8 SLEWRATE=SLOW              -              -       -
===========  =====  ====  ======  ====  ========  =================================  =============  ======  =====================================

.. end port table
