Interface
=========

The baseband is seen from outside through the pins of ``bedrock_top`` and
through a register map that the radio's board controller reaches over a QSPI
host port. This document gives both, fully enough to verify from. The balls,
banks and I/O attributes are in the *Pin and bank plan*, and what each port
does while its clock domain is in reset is in the *Baseband specification*,
section Reset of one domain.

Ports
-----

Differential ports name only the true (P) side. All data are two's
complement.

================  =====  =====  ====  ==========================  ==============  ============================================
Port              Dir    Width  Bank  I/O type                    Domain          Use
================  =====  =====  ====  ==========================  ==============  ============================================
``adc0_dco``      in     1      7     LVDS, 100 ohm termination   clock           ADC0 bit clock, 200 MHz
``adc0_fco``      in     1      7     LVDS, termination           ``clk_adc0``    ADC0 frame clock, 80 MHz, captured as a lane
``adc0_d``        in     4      7     LVDS, termination           ``clk_adc0``    lanes 0 to 3: I[9:5], I[4:0], Q[9:5], Q[4:0]
``adc1_dco``      in     1      6     LVDS, termination           clock           ADC1 bit clock, 200 MHz
``adc1_fco``      in     1      6     LVDS, termination           ``clk_adc1``    ADC1 frame clock
``adc1_d``        in     4      6     LVDS, termination           ``clk_adc1``    lanes as ADC0
``dac_clk``       in     1      3     LVDS                        clock           DAC sample clock, 80 MHz, to the DAC PLL
``dac0_d``        out    4      3     LVDS, true output           ``clk_dac``     stream 0, lanes as the ADCs
``dac0_bclk``     out    1      3     LVDS, true output           ``clk_dac``     forwarded 200 MHz bit clock, 90 degrees
                                                                                  from the data
``dac1_d``        out    4      3     LVDS, true output           ``clk_dac``     stream 1
``dac1_bclk``     out    1      3     LVDS, true output           ``clk_dac``     stream 1 bit clock
``ref_clk``       in     1      1     LVCMOS33                    clock           125 MHz reference to the ``clk_sys`` PLL
``eth_rxc``       in     1      0     LVCMOS25                    clock           RGMII receive clock, 125 MHz
``eth_rx_ctl``    in     1      0     LVCMOS25                    ``clk_eth_rx``  RGMII receive control
``eth_rxd``       in     4      0     LVCMOS25                    ``clk_eth_rx``  RGMII receive data
``eth_txc``       out    1      0     LVCMOS25                    ``clk_sys``     RGMII transmit clock, 125 MHz
``eth_tx_ctl``    out    1      0     LVCMOS25                    ``clk_sys``     RGMII transmit control (TX_EN and TX_ER)
``eth_txd``       out    4      0     LVCMOS25                    ``clk_sys``     RGMII transmit data
``eth_mdc``       out    1      0     LVCMOS25                    ``clk_sys``     management clock, 2.5 MHz
``eth_mdio``      inout  1      0     LVCMOS25                    ``clk_sys``     management data
``eth_rst_n``     out    1      0     LVCMOS25                    ``clk_sys``     PHY reset, active low
``qspi_sck``      in     1      1     LVCMOS33                    clock           host clock, 50 MHz at most
``qspi_cs_n``     in     1      1     LVCMOS33                    ``clk_host``    chip select, active low
``qspi_io``       inout  4      1     LVCMOS33                    ``clk_host``    host data
``host_irq_n``    out    1      1     LVCMOS33                    ``clk_sys``     interrupt, active low, level
``adc_pdn``       out    2      4     LVCMOS33                    ``clk_sys``     ADC power-down, one per ADC
``dac_reset_n``   out    1      4     LVCMOS33                    ``clk_sys``     DAC reset, active low
``dac_txen``      out    1      4     LVCMOS33                    ``clk_sys``     DAC transmit enable
``led``           out    4      4     LVCMOS33                    ``clk_sys``     status lights, active high
================  =====  =====  ====  ==========================  ==============  ============================================

The RGMII port runs at 1000 Mb/s only, with the PHY adding the 2 ns clock
delay in both directions. The PHY's in-band status is reported in
``RGMII_STATUS``. ``eth_rst_n`` and ``dac_reset_n`` are held low from
configuration until 10 ms after ``clk_sys`` leaves its power-on reset, and
then follow ``CONTROL_LINES``. The lights show, from ``led[0]`` to
``led[3]``, that the receiver is tracking, that the signal is lost, that the
RGMII receive link is up, and that a clock has been lost since
``CLOCK_LOSS`` was last cleared.

Host port
---------

The host port is a QSPI slave in SPI mode 0. Every phase uses all four data
lines (4-4-4), most significant nibble first. A command is an 8-bit opcode
and a 16-bit word address, and each address holds one 32-bit word.

==========  ======  =============================================================
Opcode      Name    Phases, in SCK cycles
==========  ======  =============================================================
``0x02``    write   opcode 2, address 4, data 8, 14 cycles in all
``0x0B``    read    opcode 2, address 4, dummy 16, status 2, data 8, 32 in all
==========  ======  =============================================================

The decoder takes each nibble from the host on a rising SCK edge, in the
input registers of the ``qspi_io`` I/O cells. Numbering
the rising edges of a command from 1, the opcode is taken on edges 1 and 2
and the address on edges 3 to 6. A write's data are taken on edges 7 to 14,
and the write is handed to ``clk_sys`` on edge 14. A read is handed over on
edge 6. The device drives ``qspi_io`` from rising edge 22, the last dummy
edge, launching the two status nibbles on edges 22 and 23 and the eight data
nibbles on edges 24 to 31, and the host takes each nibble on the rising edge
after the one that launched it. The decoder ignores ``qspi_io`` on edges 7
to 21 of a read, and the host must release the lines before edge 22.
``qspi_io`` is released when CS_n rises.
SCK cycles after the last phase are ignored, and a command with another
opcode is ignored until CS_n rises.

The nibble taken on the edge that completes a command (edge 6 of a read,
edge 14 of a write) stays in the I/O cells' input registers, which take no
nibble after it, until the first SCK edge of the next command. With the bus
idle, ``clk_sys`` copies the command within 24 ns of that edge, and the next
command's first edge comes at least tCSH + tSHSL + tCSS = 35 ns later, so the
copy finds the nibble in place. A read that waits behind a write to a slow
domain is copied up to about 50 ns after its edge 6, so its nibble is also
copied into a fabric register on edge 7 (see Where requests meet for a read
cut on edge 6 itself).

Writes are posted. A write's result is recorded in ``HOST_STATUS``, and a
read returns its own result in the status byte ahead of the data.

=======  ==========  =============================================================
Bits     Name        Meaning
=======  ==========  =============================================================
7        DONE        the access ended before the status was launched
6        ERROR       the access ended with an error, the data are zero
5:3      CODE        error code (below), zero without an error
2:0      0
=======  ==========  =============================================================

DONE reads 0 only when the port's ``clk_sys`` side did not answer, which
happens while ``clk_sys`` or the port's ``clk_sys`` side is in reset, or when
``clk_sys`` has stopped. The data are then zero as well.

======  ========================  ===================================================================
Code    Name                      Cause
======  ========================  ===================================================================
0       none
1       domain in reset           the target's clock domain was in reset when the access was issued,
                                  or its reset asserted while the access was pending
2       timeout                   the target did not answer within 16 ``clk_sys`` cycles
3       not mapped                no register at the address
4       busy                      the register refuses the access in the present state (below)
5       out of range              a written value lies outside the field's range, nothing is written
======  ========================  ===================================================================

Timing
~~~~~~

The read dummy cycles cover the handshake to ``clk_sys`` and back. The
request toggles on edge 6, and the answer must reach the SCK side before
edge 20, because its two synchronizer flops sample on edges 20 and 21 and
the status is launched on edge 22. That leaves 14 SCK periods, or 280 ns at
50 MHz. The table gives the slowest access, which ends by the bus timeout.
The bus decodes the address in one cycle and sends the access in the next,
so that the register block has the address two cycles ahead of the request.

=======================================================  ==========
Step                                                     ns
=======================================================  ==========
Request toggle through two ``clk_sys`` flops, copied on  24
the third edge, at most
Address decode                                           8
Access issued                                            8
Access, at most the bus timeout of 16 cycles             128
Result registered and answer toggled                     8
Routing of the answer toggle, maximum-delay constraint   8
Total                                                    184
=======================================================  ==========

That leaves 96 ns to spare. A write to a slow domain can still be running
when the next command, a read, is handed over. The read is then handed over
no earlier than 135 ns after the write (5 ns of tCSH, 20 ns of tSHSL, 10 ns
of tCSS and five SCK periods). The write ends by its own 24 + 16 + 128 + 8 =
176 ns, and the read, whose toggle has already been seen, is copied on the
next edge and answers 8 + 16 + 128 + 8 + 8 = 168 ns later. Its answer
therefore comes 176 + 168 = 344 ns after the write, against a deadline of
135 + 280 = 415 ns.

Counted the same way, a register in ``clk_sys`` answers in 56 ns (24 + 16,
one cycle for the register and one for the answer). A word of the snapshot
window answers in 88 ns, because the window request is registered and passes
the buffer's RAM, its output register and the branch pick, four cycles more.
A register in a converter or RGMII domain answers in at most 120 ns, because
its bridge adds at most 72 ns for the crossing both ways in place of the
register cycle.

The board controller's timing is assumed as below. The figures marked as
assumed are inputs to the host port's timing budget.

==============================================  ========  ========  =======================
Parameter                                       Min       Max       Note
==============================================  ========  ========  =======================
SCK frequency                                             50 MHz
tCSS, CS_n falling to the first SCK rising      10 ns               assumed
tCSH, last SCK rising to CS_n rising            5 ns                *Baseband specification*,
                                                                    section Host port
tSHSL, CS_n high between commands               20 ns               assumed
Host data setup to SCK rising                   3 ns                assumed
Host data hold after SCK rising                 2 ns                assumed
Device data, SCK rising to valid at the pins              12 ns     sampled one period later
Last SCK rising of a command to the first of    35 ns               tCSH + tSHSL + tCSS
the next
==============================================  ========  ========  =======================

Timing budgets
--------------

nextpnr times no pins and does not model the edge-clock and primary-tree
insertion from the clock pins, so every external interface gets its margins
by calculation. Figures marked *assumed* are not in a data sheet available
to the project and must be replaced by the converter, PHY, board controller
and board figures, and by a measurement where the taps allow it. A margin is
what is left at the sampling register after the listed items, so a positive
figure on both sides is the pass.

ADC capture
~~~~~~~~~~~

The DCO is centred on the data, so at the IDDRX2F each bit has half a bit
period (1,250 ps) on either side of its sampling edge before the items
below. The DCO reaches the IDDRX2F cells through the ECLKSYNCB and the edge
clock (and for ADC1 the ECLKBRIDGECS as well), and the lanes through their
DELAYF, whose taps cancel the nominal insertion: 600 ps of edge clock
(*assumed*) with 24 taps on the ADC0 lanes, and 300 ps more of bridge
(*assumed*) with 36 taps on the ADC1 lanes. The setup and hold of IDDRX2F
are those of the Trellis timing database for speed grade 8.

=============================================================  ==========  ==========
Item                                                           ADC0 (ps)   ADC1 (ps)
=============================================================  ==========  ==========
Half a bit period at 400 Mb/s                                  1,250       1,250
ADC data to DCO skew (*assumed*)                               300         300
Board skew within the lane group (*assumed*)                   50          50
Clock and data jitter (*assumed*)                              50          50
Edge-clock insertion, uncertainty after the taps (*assumed*)   200         200
ECLKBRIDGECS delay, uncertainty after the taps (*assumed*)     --          100
Tap quantization, half of 25 ps                                13          13
IDDRX2F setup                                                  284         284
IDDRX2F hold                                                   98          98
Setup margin                                                   353         253
Hold margin                                                    539         439
=============================================================  ==========  ==========

As a cross-check, the *ECP5 and ECP5-5G High-Speed I/O Interface* technical
note, in its timing section, quotes 0.320 ns of setup and of hold at the
pins for a centred GDDRX2 receive interface at a 400 MHz edge clock, which
at 200 MHz would leave 930 ps on each side for the ADC and the board against
the 400 ps taken above. The taps are registers, so a tap sweep against the
FCO pattern and ``ADC0_FRAME_ERRORS`` measures the real insertion on the
board, and the margins then grow by the uncertainty rows.

DAC output
~~~~~~~~~~

Data and bit clock leave through the same kind of ODDRX2F (973 to 977 ps
from the edge clock in the Trellis database) and LVDS buffers (957 to
959 ps), on the two edge clocks of bank 3, so those delays cancel. The bit
clock is forwarded 90 degrees from the data, which puts each of its edges in
the middle of a bit, 1,250 ps from either data edge.

=============================================================  ==========
Item                                                           ps
=============================================================  ==========
Half a bit period at 400 Mb/s                                  1,250
DAC PLL phase error between the data and clock outputs         50
(*assumed*)
Skew between the two edge clocks of bank 3 (*assumed*)         50
Skew between the output pins (*assumed*)                       100
Board skew within the lane group (*assumed*)                   50
DAC setup, and on the other side DAC hold (*assumed*)          300
Setup margin                                                   700
Hold margin                                                    700
=============================================================  ==========

RGMII
~~~~~

The PHY adds the 2 ns clock delay in both directions (RGMII version 2.0 with
internal delay). The FPGA samples the receive data with RXC as it comes,
through IDDRX1F cells, and sends TXC and the data edge-aligned through
ODDRX1F cells. The two ECP5 figures are taken as the data sheet's external
switching characteristics for a centred and an aligned generic DDR interface
and must be checked for grade 8.

=============================================================  ==========  ==========
Receive, at the FPGA pins                                      Setup (ns)  Hold (ns)
=============================================================  ==========  ==========
PHY data valid before and after RXC (RGMII 2.0 TsetupR,        1.0         1.0
TholdR)
Board skew between RXC and the data (*assumed*)                0.1         0.1
IDDRX1F setup and hold, RXC on a PCLK pin, centred input       0.52        0.52
(*assumed*)
Margin                                                         0.38        0.38
=============================================================  ==========  ==========

=============================================================  ==========  ==========
Transmit, at the PHY pins                                      Setup (ns)  Hold (ns)
=============================================================  ==========  ==========
Data to TXC skew the PHY accepts (RGMII 2.0 TskewT)            0.5         0.5
ODDRX1F data to forwarded clock (*assumed*)                    0.2         0.2
Board skew between TXC and the data (*assumed*)                0.1         0.1
Margin                                                         0.2         0.2
=============================================================  ==========  ==========

QSPI port
~~~~~~~~~

The host launches each nibble on the falling SCK edge and the decoder takes
it on the next rising edge in the input register of its I/O cell, behind a
DELAYG of 127 taps. Since the register sits in the I/O cell, the path from
the pin no longer depends on the placement, and the delay is set so that
the data arrive after the late SCK tree. The device launches status and
data from fabric registers on a rising edge, and the host takes them one
period later, so their route to the pads still depends on the placement
and leaves 1.9 ns inside the 12 ns that the host is promised.

=============================================================  ==========  ==========
Host data in, at the input register                            Setup (ns)  Hold (ns)
=============================================================  ==========  ==========
Host data valid before and after SCK rising at the pins        3.0         2.0
(*assumed*, above)
SCK pin through PCLKT1_0, DCCA and the primary tree to the     +2.5 min    -4.5 max
I/O cell (*assumed*)
LVCMOS33 input buffer (*assumed*)                              -1.0 max    +0.6 min
DELAYG, 127 taps of 25 ps, 20% spread (*assumed*)              -3.8 max    +2.5 min
Input register setup and hold (*assumed*)                      -0.2        -0.2
Margin                                                         0.5         0.4
=============================================================  ==========  ==========

With the nominal 3.2 ns of the DELAYG both margins are 1.1 ns. The
behavioral cells have no SCK tree and no input buffer, so a simulation of
the port needs the host's data more than the DELAYG's 3.2 ns ahead of SCK
rising. The third
full route placed the port's capture registers in the fabric, 2.07 to
3.90 ns of routing from their pins (*Top-level place and route 3*), which
this budget could not hold, and an out-of-context place and route of the
port on its balls (run record *QSPI port on its balls*) now puts each lane's
DELAYG and input register in the same SIOLOGIC cell.

=============================================================  ==========
Device data out                                                ns
=============================================================  ==========
SCK pin to the launching register, max (*assumed*)             4.5
Register to pad, through the output enable's inverter          2.1
(nextpnr, run record *QSPI port on its balls*)
LVCMOS33 output buffer, 8 mA, fast slew, max (*assumed*)       3.5
SCK rising to valid at the pins                                10.1
Allowed by the table above                                     12.0
Host setup margin, 20 - 12 - 3 (host setup *assumed* 3 ns)     5.0
Host hold margin, 2.5 + 0.6 + 1.5 - 2 (earliest change 4.6 ns  2.6
after SCK, host hold *assumed* 2 ns)
=============================================================  ==========

CS_n rising at least 5 ns after the last SCK edge reaches the decoder, whose
registers it resets, at least 1.5 ns after the pin (*assumed*), while the
clock of that edge arrives at most 4.5 ns after it, so CS_n comes 2.0 ns
after the edge's clock and the skew between the two nets stays below the
4 ns of the *Baseband specification*, section Host port. The input
registers of the I/O cells are not reset by CS_n.

Register map
------------

Addresses are word addresses. Registers in ``clk_sys`` answer in any state
of the other domains. Registers in a converter or RGMII domain are reached
through a bridge and end with code 1 while their domain is in reset. The one
``clk_sys`` register inside a domain window is ``DAC_TRIM`` (0x0124).

================  ===============  ====================================================
Addresses         Domain           Contents
================  ===============  ====================================================
0x0000 to 0x00FF  ``clk_sys``      system, resets, clocks, interrupt, acquisition,
                                   FIR banks, deskew taps, counters, snapshot control
0x0100 to 0x010F  ``clk_adc0``     ADC0 capture status
0x0110 to 0x011F  ``clk_adc1``     ADC1 capture status
0x0120 to 0x012F  ``clk_dac``      transmit status, and ``DAC_TRIM`` in ``clk_sys``
0x0130 to 0x013F  ``clk_eth_rx``   RGMII receive status
0x8000 to 0xFFFF  ``clk_sys``      snapshot buffer
================  ===============  ====================================================

Every other address is not mapped. The access types are RO (read only,
writes ignored), RW, W1C (a 1 written clears the bit, a 0 leaves it) and
WO (write only, a 1 written makes a one-cycle pulse, reads return zero).
Fields not listed read as zero, and a write ignores the bits outside the
listed fields. A range check looks at the field's own bits only, so
``SNAP_POST`` written with 0x10001 stores 1. Reset values are those after
power-on.
Control registers (RW) keep their values through every reset other than
power-on. Status and counters are cleared with their domain.

System
~~~~~~

=======  ==================  ======  ============  ============================================================
Address  Name                Type    Reset         Fields
=======  ==================  ======  ============  ============================================================
0x0000   ``ID``              RO      0x42524D01    identification
0x0001   ``FEATURES``        RO      0x00100010    [7:0] FIR taps (16), [8] 256-QAM (0), [31:16] snapshot
                                                   depth in units of 1,024 pairs (16)
0x0002   ``STATUS``          RO      0             [3:0] acquisition state (0 AGC settle to 9 tracking), [4]
                                                   manual mode, [5] fade, [6] carrier 0 locked, [7] carrier 1
                                                   locked, [8] RGMII receive link, [9] DAC gearbox started
0x0003   ``HOST_STATUS``     mixed   0x00000001    [0] RESET_SEEN (W1C), [1] WRITE_ERROR (W1C), [4:2] code of
                                                   the first failed write (RO), [31:16] its address (RO)
0x0004   ``RESET_CTRL``      mixed   0             [0] SYS (WO), [1] HOST (WO), [2] ADC0, [3] ADC1, [4] DAC,
                                                   [5] ETH_RX (RW, the domain is held in reset while set)
0x0005   ``RESET_STATUS``    RO      0x0000003C    [2] ADC0, [3] ADC1, [4] DAC, [5] ETH_RX in reset
0x0006   ``RESET_CAUSE``     W1C     0x00000001    [0] power-on, [1] ``clk_sys`` PLL lock lost, [2] SYS,
                                                   [3] HOST, [4] ADC0 clock lost, [5] ADC0 bit, [6] ADC1
                                                   clock lost, [7] ADC1 bit, [8] DAC clock or PLL lost,
                                                   [9] DAC bit, [10] RXC lost, [11] ETH_RX bit
0x0007   ``CLOCK_STATUS``    RO      0             [0] ``clk_adc0``, [1] ``clk_adc1``, [2] ``clk_dac``,
                                                   [3] ``clk_eth_rx`` present, [4] DAC PLL locked
0x0008   ``CLOCK_LOSS``      W1C     0             [3:0] the clock of bit n of ``CLOCK_STATUS`` was lost
0x0009   ``IRQ_STATUS``      W1C     0             [0] loss of signal, [1] tracking entered, [2] clock lost,
                                                   [3] uncorrectable codeword, [4] egress frame aborted,
                                                   [5] snapshot done, [6] FIR swap done, [7] host write error
0x000A   ``IRQ_ENABLE``      RW      0             bits as ``IRQ_STATUS``
0x000B   ``CONTROL_LINES``   RW      0x00000008    [1:0] ``adc_pdn``, [2] DAC reset (drives ``dac_reset_n``
                                                   low), [3] ``dac_txen``, [4] PHY reset (drives
                                                   ``eth_rst_n`` low)
0x000C   ``MDIO_CTRL``       mixed   0             [4:0] register, [9:5] PHY address, [10] read (1) or write
                                                   (0), [16] START (WO), [31] BUSY (RO)
0x000D   ``MDIO_DATA``       RW      0             [15:0] data to write, or the data read once BUSY clears
0x0010   ``COUNTER_CTRL``    WO      0             [0] LATCH, [1] LATCH_CLEAR
=======  ==================  ======  ============  ============================================================

``RESET_SEEN`` is set by every reset of ``clk_sys`` or of the host port's
``clk_sys`` side. A host that finds it set must assume that writes since it
last cleared the bit may have been lost. ``RESET_CAUSE`` lives in the reset
controller, which only power-on resets, so it survives the resets it
records. ``host_irq_n`` is low while any bit is set in both ``IRQ_STATUS``
and ``IRQ_ENABLE``.

When ``dac_clk`` stops, ``clk_dac`` runs on from the unlocked DAC PLL, so
``CLOCK_STATUS`` bit 2 stays set and bit 4 clears. The lock loss counts as a
loss of ``clk_dac`` in ``CLOCK_LOSS`` bit 2, ``CLOCK_LOSS_DAC``,
IRQ_STATUS bit 2 and ``led[3]``.

An MDIO transaction is a Clause 22 frame at 2.5 MHz, and writing START
starts it with the fields of that write and the value of ``MDIO_DATA`` at
that moment. The frame is 32 preamble ones, start 01, opcode 10 for a read
or 01 for a write, the PHY and register addresses, the turnaround and 16
data bits, most significant first, in 64 MDC periods (25.6 us). BUSY is set
for the whole frame. Each MDC period is 200 ns low, then 200 ns high. The
baseband changes ``eth_mdio`` as MDC falls and samples a read bit just
before MDC rises, so the PHY may take the 300 ns of Clause 22 to present it.
On a read ``eth_mdio`` is released from the first turnaround bit, and the
16 data bits replace ``MDIO_DATA`` when BUSY clears. Between frames MDC is
low and ``eth_mdio`` is released, so the board must pull it up, and a read
from an address where no PHY answers returns 0xFFFF.

Acquisition, RLS and carriers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ======  ============  ============================================================
Address  Name               Type    Reset         Fields
=======  =================  ======  ============  ============================================================
0x0020   ``ACQ_CTRL``       mixed   0             [0] MANUAL (RW), [1] RESTART (WO), [3:2] carrier mode in
                                                  manual mode (RW, 0 hold, 1 pilot, 2 decision-directed),
                                                  [4] RLS enable in manual mode (RW), [5] RLS init (WO,
                                                  manual mode)
0x0021   ``RLS_K``          RW      0x00000006    [3:0] ``k``, 4 to 8, larger values read back as 8
0x0022   ``RLS_EXP``        RW      0x00000A06    [5:0] ``e_delta``, [13:8] ``e_limit``, signed, ``e_limit``
                                                  at most 15
0x0023   ``RLS_FLOOR``      RW      0x00000400    [15:0] ``floor``
0x0024   ``CARRIER_GAIN``   RW      0x00006887    [3:0] ``kp``, [7:4] ``ki``, [11:8] ``kp_pilot``,
                                                  [15:12] ``ki_pilot``, each 0 to 12
0x0025   ``CARRIER_LOCK``   RW      0x06400500    [15:0] ``lock_on``, [31:16] ``lock_off``
0x0026   ``ACQ_STATUS``     RO      0             [3:0] state, [11:8] state at the last restart
=======  =================  ======  ============  ============================================================

In automatic mode (MANUAL clear) the acquisition controller drives the RLS
enable and init and the carrier mode through the states of
*Receive front end and acquisition*, section Acquisition controller. In manual
mode the controller stops and the host drives them from ``ACQ_CTRL``.
RESTART sends the controller back to the search. The meanings of ``k``,
``e_delta``, ``e_limit`` and ``floor`` are those of *RLS unmixer*, and those
of the carrier fields are those of *Carrier tracking and demapper*.

FIR coefficients and deskew taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ======  ============  ============================================================
Address  Name               Type    Reset         Fields
=======  =================  ======  ============  ============================================================
0x0030   ``FIR_ADDR``       RW      0             [3:0] tap, [4] branch, [5] bank (0 A, 1 B)
0x0031   ``FIR_DATA``       RW      see below     [15:0] real, [31:16] imaginary part, Q1.14
0x0032   ``FIR_SWAP``       WO      0             [0] SWAP
0x0033   ``FIR_STATUS``     RO      0             [0] active bank (0 A, 1 B), [1] SWAP_PENDING
0x0040   ``DESKEW_ADC0_0``  RW      0             [6:0] input delay taps of ADC0 lane 0, likewise lanes 1 to 3
  to                                              at 0x0041 to 0x0043 and the FCO lane at 0x0044
0x0044
0x0048   ``DESKEW_ADC1_0``  RW      0             as ADC0, at 0x0048 to 0x004C
  to
0x004C
=======  =================  ======  ============  ============================================================

Each bank holds 16 complex taps per branch. A read or write of ``FIR_DATA``
reaches the word that ``FIR_ADDR`` selects and then adds one to
``FIR_ADDR[4:0]``, wrapping from 31 to 0 and leaving the bank bit alone, so a
branch's 16 taps and then the other branch's follow one another. After
power-on both banks hold tap 8 at 1.0 (``0x00004000``) and every other tap at
zero, and bank A is active.

The FIR uses a register copy of the active bank. Writing SWAP sets
SWAP_PENDING, and the swap is latched on the next symbol strobe. The FIR then
copies the other bank and uses it from the 32nd strobe after the latch, for
both branches at once, so every output comes wholly from one bank.
SWAP_PENDING clears with that strobe, the active bank bit changes, and the
swap-done interrupt is set. Strobes come only while the timing loop runs, so
a swap requested during loss of signal completes after the signal returns.

A written deskew tap is applied by the ADC domain when the domain is out of
reset, at once if it is, and again after each of its resets.

Counters
~~~~~~~~

Every counter is 32 bits wide, counts up, wraps, and is cleared by
power-on and by a reset of ``clk_sys``. Reads return a latched copy.
Writing LATCH to ``COUNTER_CTRL`` copies every counter at once, and
LATCH_CLEAR copies them and clears them in the same cycle.

=======  ==========================  ==================================================================
Address  Name                        Counts
=======  ==========================  ==================================================================
0x0080   ``ETH_IN_FRAMES``           frames taken by the ingress, bad FCS and cut ones included
0x0081   ``ETH_IN_RUNTS``            frames under 64 bytes, dropped
0x0082   ``ETH_IN_CUT``              frames over 9,216 bytes, cut and marked bad
0x0083   ``ETH_IN_BAD_FCS``          frames taken with a wrong FCS or with RX_ER during the frame, both sent on
                                     unchanged, so a frame with RX_ER and a correct FCS leaves the far port
                                     with that FCS
0x0084   ``ETH_IN_DROPPED``          frames dropped for lack of room, or because the transmit side was
                                     in reset, including the frames queued in the ingress FIFO at a
                                     ``clk_dac`` reset, which are added one per ``clk_eth_rx`` cycle
                                     from 18 cycles after the reset reaches the FIFO
0x0085   ``ETH_OUT_FRAMES``          frames ended normally on RGMII transmit
0x0086   ``ETH_OUT_BAD_FCS``         of those, frames with a wrong FCS
0x0087   ``ETH_OUT_ABORTED``         frames ended with TX_ER and a wrong FCS
0x0088   ``ETH_OUT_DROPPED``         frames dropped before they started
0x0089   ``CHUNKS_DROPPED``          continuation chunks dropped after an uncorrectable codeword, a
                                     loss of lock or decoder lock, and chunks with a format error
0x008A   ``RS_CODEWORDS``            codeword pairs decoded
0x008B   ``RS_CORRECTED_0``          bytes corrected, stream 0
0x008C   ``RS_CORRECTED_1``          bytes corrected, stream 1
0x008D   ``RS_UNCORRECTABLE_0``      uncorrectable codewords, stream 0
0x008E   ``RS_UNCORRECTABLE_1``      uncorrectable codewords, stream 1
0x008F   ``RLS_UPDATES``             completed RLS updates
0x0090   ``RLS_HELD``                updates held by the energy floor
0x0091   ``RLS_PSD_FIX``             updates that found ``P`` indefinite and used ``p12 = 0``
0x0092   ``RLS_P_LIMIT``             updates that hit the P limit
0x0093   ``LOS_EVENTS``              entries into loss of signal, for a signal lost at the antennas and for an
                                     ADC domain in reset (a stopped ADC clock or a host bit) alike
0x0094   ``ACQUISITIONS``            entries into tracking
0x0095   ``ACQ_RESTARTS``            restarts of the acquisition, for any cause
0x0096   ``FADES``                   fades declared
0x0097   ``SEARCH_FAILURES``         failed attempts of frame search and branch alignment
0x0098   ``FRAME_LOSSES``            restarts after missed pilot checks
0x0099   ``DECODER_LOSSES``          restarts from tracking after 16 failed codeword pairs in a row (the
                                     decision-directed timeout counts in ``ACQ_RESTARTS`` only)
0x009A   ``CLOCK_LOSS_ADC0``         losses of ``clk_adc0``, likewise ``clk_adc1``, ``clk_dac`` and
  to                                 ``clk_eth_rx`` at 0x009B to 0x009D
0x009D
0x009E   ``SAMPLE_OVERFLOWS``        samples dropped at a full sample FIFO, both branches
0x009F   ``ETH_OUT_CUT``             cut frames ended with TX_ER on RGMII transmit
0x00A0   ``FORMAT_ERRORS``           chunks that did not fit the egress frame state
0x00A1   ``TX_RESTARTS``             restarts of the transmit chain after a fault, the start after a
                                     ``clk_dac`` reset not counted
0x00A2   ``TX_PHASE_ERRORS``         of those, faults on the DAC gearbox phase (gearbox not aligned, or
                                     its phase or take out of the five-cycle pattern)
0x00A3   ``TX_BYTE_ERRORS``          of those, faults on the bytes (a pair or message byte late or out of
                                     place, the two streams out of step)
=======  ==========================  ==================================================================

The RLS counters follow the unmixer's 16-bit counts, which the register block
extends to 32 bits. The ADC domains' power-on reset counts as one entry into
loss of signal, so after power-on ``LOS_EVENTS`` and ``ACQ_RESTARTS`` read 1
and IRQ_STATUS bit 0 is set. ``TX_PHASE_ERRORS`` and ``TX_BYTE_ERRORS`` follow 8-bit
counts of the transmit chain that stop at 255 and clear with the ``clk_dac``
domain, so they miss the faults after the 255th of either kind between two
``clk_dac`` resets. ``TX_RESTARTS`` has no such limit. The three transmit
counters cross from ``clk_dac`` as 4-bit Gray counts that no reset clears,
so a ``clk_dac`` reset counts nothing in them.

Snapshot
~~~~~~~~

The snapshot buffer holds 16,384 sample pairs, each pair being the two
branches' ADC samples of one sampling instant, taken where both sample FIFOs
are read. That is 204.8 us of signal.

=============  =================  ======  ============  ============================================================
Address        Name               Type    Reset         Fields
=============  =================  ======  ============  ============================================================
0x00C0         ``SNAP_CTRL``      mixed   0             [0] ARM (WO), [1] TRIGGER (WO), [3:2] trigger source (RW,
                                                        0 host, 1 loss of signal, 2 uncorrectable codeword,
                                                        3 frame sync found)
0x00C1         ``SNAP_POST``      RW      0x00002000    [14:0] pairs captured after the trigger, 1 to 16,384
0x00C2         ``SNAP_STATUS``    RO      0             [0] ARMED, [1] TRIGGERED, [2] DONE, [29:16] START
0x8000 to      snapshot window    RO      undefined     address 0x8000 + 2a + b holds pair ``a``, branch ``b``:
0xFFFF                                                  [15:0] I and [31:16] Q, sign-extended from 10 bits
=============  =================  ======  ============  ============================================================

ARM clears TRIGGERED and DONE, sets ARMED and starts writing pairs around
the buffer. The trigger from the selected source (or TRIGGER, with source 0)
sets TRIGGERED, and after ``SNAP_POST`` more pairs the capture stops, ARMED
clears and DONE is set. START is then the address ``a`` of the oldest pair,
pair ``i`` in time order is at ``(START + i) mod 16384``, and the trigger
pair is at ``i = 16384 - SNAP_POST``. The trigger pair is the first pair
taken in or after the cycle of the trigger, so with ``SNAP_POST`` at 1 it is
also the last pair. The capture counts with the ``SNAP_POST`` of its ARM.
Pairs are captured only while both ADC domains and ``clk_sys`` are out of
reset. A trigger shorter than 16,384 - ``SNAP_POST`` pairs after ARM leaves
pairs from an earlier capture at the start of the time order. START reads
the value of the last completed capture while a capture runs. Reading all
32,768 words takes about 21 ms at 50 MHz.

The loss-of-signal source triggers on the entry into loss of signal that
``LOS_EVENTS`` counts, the uncorrectable source on an uncorrectable codeword
of either stream, and the frame sync source when the frame search confirms
its pilot peaks.

Converter and RGMII domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset values are those after a reset of the domain.

=======  =====================  ======  =======  ============================================================
Address  Name                   Type    Reset    Fields
=======  =====================  ======  =======  ============================================================
0x0100   ``ADC0_STATUS``        RO      0        [0] word lock on FCO, [3:1] bit slip 0 to 4, [5] deskew taps
                                                 applied
0x0101   ``ADC0_TAP_0``         RO      0        [6:0] delay taps in use on lane 0, likewise lanes 1 to 3
  to                                             and FCO at 0x0102 to 0x0105
0x0105
0x0106   ``ADC0_FRAME_ERRORS``  RO      0        [15:0] words with a wrong FCO pattern, wrapping
0x0110   ``ADC1_STATUS``        RO      0        as ADC0, at 0x0110 to 0x0116
  to
0x0116
0x0120   ``DAC_STATUS``         RO      0        [0] gearbox started on the marker
0x0121   ``INGRESS_LEVEL``      RO      0        [14:0] bytes in the ingress FIFO
0x0122   ``LAST_WAIT``          RO      0        [15:0] ingress wait sent with the last frame, 12.4
                                                 ``clk_dac`` cycles
0x0123   ``TRACKER_STATUS``     RO      0        [0] phase tracker locked
0x0124   ``DAC_TRIM``           RW      0        [2:0] output delay added to the DAC gearbox in bits, 0 to 4
0x0130   ``RGMII_STATUS``       RO      0        [0] link, [2:1] speed (2 for 1000 Mb/s), [3] full duplex,
                                                 from the PHY's in-band status
=======  =====================  ======  =======  ============================================================

``DAC_TRIM`` moves the DAC word boundary by whole bits for the delays of the
ODDRX2F cells, the pads, the board and the DAC that the design cannot know
(*Converter I/O RTL*, section Alignment to the DAC clock), and the bring-up
finds its value with the DAC. It is a control register held in ``clk_sys``,
so it answers in every state of the DAC domain and keeps its value through
every reset but power-on, which sets 0. A write of [2:0] above 4 ends with
code 5 and writes nothing. A new value reaches the gearbox three ``clk_dac`` cycles
after it changes in ``clk_sys`` and moves the word boundary at the next marker
edge, at most 50 ns later, without counting a marker error. The transmit
chain takes the new gearbox phase as a phase fault, so the air frame in
progress is lost, about 40 zero words follow, and the air frames start again
on the new phase, which counts one ``TX_RESTARTS`` and one
``TX_PHASE_ERRORS``. The far end then loses frame lock and re-acquires, as
after a ``clk_dac`` reset. A write of the value already in use changes
nothing.

``ADC0_STATUS`` has no divider phase bit, because no logic can see the
phase. The fabric sees the lanes only through the IDDRX2F words on the
divided clock, and every combination of divider phase (which of two DCO
edges starts ``clk_adc0``) and bit slip gives the same sample stream up to
which chunk comes first, so the slip count is all that the capture can
report. The latency does not depend on the phase either, because every
sample carries its lag to the FIFO (*Converter I/O RTL*, section Constant
pin-to-FIFO delay).

Where requests meet
-------------------

The host port carries one access at a time, so two host accesses never
overlap. They meet the hardware's own activity on the registers and
resources below, and the table gives the outcome in every case.

=========================================  =============================================================================
Case                                       Outcome
=========================================  =============================================================================
Host access to ``FIR_DATA`` while          Refused with code 4. No word is written and ``FIR_ADDR`` does not change.
SWAP_PENDING is set
Host write to the active bank              Accepted. It changes nothing until that bank is swapped in again.
SWAP written while SWAP_PENDING is set     Refused with code 4, and no second swap follows. The request never
                                           reaches the FIR, so the FIR's own rule for a request during a swap
                                           is not used from the host port.
Write to ``FIR_ADDR`` during a swap        Accepted, and it does not affect the swap.
Access to a domain in reset                Ends at once with code 1. A write has no effect.
Reset of the target domain asserts while   The access ends with code 1 when the reset state reaches ``clk_sys``, or with
an access is pending                       code 2 if the timeout comes first.
Target clock stops during an access        The access ends with code 2 after 16 cycles. The bridge to that domain then
                                           refuses with code 2 until the domain answers or is reset, and with code 1
                                           while the domain is in reset after its clock loss is detected.
Access in the first cycle after a domain   Completes normally. The domain counts as out of reset from the cycle in
leaves reset                               which ``RESET_STATUS`` shows it released.
Write to a control register whose domain   Accepted, because control registers live in ``clk_sys``. The domain takes the
is in reset (deskew taps, ``DAC_TRIM``,    value when it leaves reset.
``RESET_CTRL``)
Host bit of a domain cleared while the     The bit clears, and the domain stays in reset until its clock returns.
domain's clock is lost
Counter read while the counter counts      The read returns the latched copy, which changes only on LATCH or
                                           LATCH_CLEAR. An event in the latch cycle is in the next copy. With
                                           LATCH_CLEAR it counts in the new period, so no event is lost.
LATCH and LATCH_CLEAR in one write         As LATCH_CLEAR alone.
Counter event during a reset of            Counted as usual, because the counters live in ``clk_sys``. Only
its domain                                 the ingress counters stop while ``clk_eth_rx`` is in reset, since
                                           their events happen there, and the reset of a domain never counts
                                           as events of its own.
Counter event during a reset of            Lost, because the counters are cleared until the release.
``clk_sys``
Entry into loss of signal while already    No event. ``LOS_EVENTS`` and IRQ_STATUS bit 0 count the change of
in loss of signal (an ADC clock stops      the loss-of-signal status, once per loss whatever its causes.
during a fade, or both ADCs)
SYS and HOST in one write                  As SYS alone, except that ``RESET_CAUSE`` records both bits 2 and 3.
RESTART with MANUAL set, in the same       RESTART is ignored, because the controller takes requests only in
write or before                            automatic mode.
Deskew tap written while the ADC domain    The DELAYF control follows the latest value, stepping up from its
steps its taps                             present count or reloading from zero, and ``ADC0_STATUS`` bit 5
                                           stays clear until all five lanes have reached it.
CS_n raised before a command's last edge   The command is dropped, and a write has no effect. A read already
                                           handed over on edge 6 still runs, so a read of ``FIR_DATA`` still
                                           moves ``FIR_ADDR`` on. The one exception is a read cut on edge 6
                                           itself while a write to a slow domain is still running: its last
                                           address nibble lives only in the I/O cells, and a next command that
                                           starts within about 15 ns of the shortest tCSH, tSHSL and tCSS
                                           replaces it with that command's first nibble (0), so the read runs
                                           on the address with its low nibble cleared. A ``FIR_DATA`` read cut
                                           so does not move ``FIR_ADDR`` on.
ARM during a snapshot readout              The capture restarts. Reads of the window while ARMED is set and DONE clear
                                           end with code 4.
ARM while armed                            The capture restarts, and TRIGGERED clears.
ARM and TRIGGER in one write               The capture starts triggered, so the first pair after ARM is the trigger
                                           pair.
TRIGGER while not armed                    Ignored.
``SNAP_POST`` written while ARMED is set   Accepted. The running capture keeps the value of its ARM.
Reset of ``clk_sys`` during a capture      The capture ends, and ARMED, TRIGGERED, DONE and START clear. The buffer
                                           keeps its contents, and the window can be read.
Reset of an ADC domain during a capture    The capture pauses. Pairs are taken again from the cycle in which
                                           ``RESET_STATUS`` shows the domain released.
Write to ``RLS_K``, ``RLS_EXP`` or         Applied at the next symbol strobe with no update in progress. Two such writes
``RLS_FLOOR`` while updates run            can therefore take effect at different updates, and their order is free. To
                                           change them together, set MANUAL with the RLS enable clear first.
Write to ``CARRIER_GAIN`` or               Applied when the carrier loops are next in hold mode. RESTART applies it at
``CARRIER_LOCK`` while the loops run       once.
A W1C bit set by the hardware in the       The bit stays set, so the event is not lost.
cycle in which the host clears it
START written while the MDIO BUSY bit      Refused with code 4.
is set
``MDIO_CTRL`` fields or ``MDIO_DATA``      Accepted. The running frame keeps the values of its START, and a read's data
written while BUSY is set                  replace ``MDIO_DATA`` when BUSY clears.
Reset of ``clk_sys`` during an MDIO frame  The frame is cut at once, MDC goes low and ``eth_mdio`` is released. BUSY
                                           clears and ``MDIO_DATA`` keeps its value.
SYS or HOST written                        The write completes first, then the 16-cycle reset pulse follows. A command
                                           handed over during the pulse is refused (DONE 0, or code 1).
Reset of ``clk_sys`` during a command      A read returns DONE 0 or code 1, a write is lost, and RESET_SEEN is set.
=========================================  =============================================================================
