Host port and register RTL
==========================

The board controller reaches every register of the baseband through one
block, ``host_block``. Its QSPI port takes commands on SCK and hands each
completed command to ``clk_sys``, where the register bus runs it against the
``clk_sys`` register block or against a bridge into one of the converter and
RGMII domains. The result goes back to the SCK side in time for the status
byte of a read. The same block holds the reset controller, which makes the
reset of every domain and reports its state, so the bus always knows which
targets can answer, as well as the raw-sample snapshot buffer and the MDIO
station for the PHY. Everything is Verilog-2005 in ``rtl/host``, and the
register map, the status byte and the outcomes where requests meet are those
of the *Interface* document.

Command path
------------

A command starts when CS_n falls. The decoder in ``qspi_port`` is held in
reset while CS_n is high, so it starts from its first state on every command
and the first command after any reset is decoded like every other. On the
SCK edge that completes a command (edge 6 of a read, edge 14 of a write) the
decoder copies the opcode kind, the address and the write data into
hand-over registers and flips the request toggle. CS_n does not reset these
registers, and nothing loads them again until the next command completes,
so a write whose CS_n rises 5 ns after its last SCK edge still reaches
``clk_sys``, which needs up to 24 ns to see the toggle.

In ``clk_sys`` the toggle passes two flops in ``regbus``. The bus then copies
the hand-over registers, decodes the address, sends the access to its target
one cycle later and waits for the answer. It writes status and data into answer
registers and copies the request toggle into the answer toggle in the same
cycle. The SCK side samples the answer toggle with two flops on edges 20 and
21, compares it with its request toggle, and launches the status byte on
edge 22 and the data on edges 24 to 31. If the toggles differ, DONE is 0 and
status and data go out as zero.

For a read of ``ID`` the steps are, counted in ``clk_sys`` edges after the
request toggle flips:

====  =============================================================
Edge  Step
====  =============================================================
1, 2  toggle through the two synchronizer flops (the first edge comes
      0 to 8 ns after the toggle)
3     hand-over registers copied, the bus leaves its idle state
4     address decoded, domain reset state sampled
5     request to the target
6     register block answers
7     answer registers and answer toggle written
====  =============================================================

That is at most 56 ns for a register in ``clk_sys``. A word of the snapshot
window takes four edges more (88 ns), and a register behind a bridge adds the
crossing both ways, 72 ns at most for a 100 MHz domain, so such a read
answers within 120 ns. The ``host-budget`` test measures all three.

Register bus
~~~~~~~~~~~~

``regbus`` is the only master. It presents ``bus_address``, ``bus_write``
and ``bus_wdata`` from the cycle after it copies a command, two cycles ahead
of the request, and holds them until the next command. The request is one
cycle of one bit of ``bus_select``: bit 0 for the ``clk_sys`` register block
(0x0000 to 0x00FF, ``DAC_TRIM`` at 0x0124 and 0x8000 to 0xFFFF) and bits 1
to 4 for the bridges of ``clk_adc0``, ``clk_adc1``, ``clk_dac`` and
``clk_eth_rx``. ``DAC_TRIM`` shares its low byte with ``CARRIER_GAIN``, so
the register block decodes bit 8 for the two. A target answers
with one cycle of ``bus_ack`` together with ``bus_code`` and ``bus_rdata``,
and drives all three to zero in every other cycle. Its data must be zero with
any nonzero code, because the bus passes them on as they are.

The answer is accepted in any of the 16 cycles after the request. With no
answer by then the access ends with code 2, and ``bus_cancel`` tells the
targets to drop it. An access to a domain that is in reset at the decode is
never sent, and ends with code 1 two cycles later. A domain reset that
asserts while an access waits ends it with code 1 in the next cycle, again
with ``bus_cancel``. ``HOST_STATUS`` lives in ``regbus`` itself, because it
must be reset with the port's ``clk_sys`` side. Addresses outside every
window end with code 3 without a request.

A command handed over while the port's ``clk_sys`` side is in reset is
answered with code 1 as long as ``clk_sys`` runs. The bus takes the toggle
into its answer in the same cycle, so a command refused in a reset is never
run after it. With ``clk_sys`` stopped nothing answers and the read shows
DONE 0.

Bridges
~~~~~~~

A ``domain_bridge`` carries an access by a send toggle in ``clk_sys`` with
the address and data held beside it, and the domain answers by copying the
toggle back with its read data held. The domain side offers the access on
``reg_request`` for one cycle with ``reg_address``, ``reg_write`` and
``reg_wdata``, and samples ``reg_rdata`` in that cycle, so the domain's read
data must be a function of ``reg_address`` settled within one cycle. Neither
toggle is ever reset. A reset on either side therefore cannot leave half a
request behind to be replayed later. The bridge answers code 3 itself for
addresses of its window that hold no register, code 1 while its domain is in
reset, and code 2 at once while an earlier access is still unanswered,
which happens only when the clock stopped before the loss was detected. The
late answer clears that state. A domain whose clock has stopped is reset by
the reset controller after 256 ns, and from then on its accesses end with
code 1.

The deskew taps cross in ``held_crossing``. The register block holds the
taps in ``clk_sys`` and flips a toggle after every write, and the ADC domain
takes the whole value when it sees the toggle change and in its first cycle
after each reset. A value caught while it changes is taken again two cycles
later, when the toggle of that write arrives.

Blocks and ports
----------------

``qspi_port`` (SCK domain, CS_n as asynchronous reset of the decoder):

=====================  =====  =====  ================================================
Port                   Dir    Bits   Meaning
=====================  =====  =====  ================================================
``qspi_sck``           in     1      SCK
``qspi_cs_n``          in     1      chip select, resets the decoder and the output
                                     enable while high
``qspi_io_in``         in     4      data from the host
``qspi_io_out``        out    4      status and read data
``qspi_io_oe``         out    1      drive ``qspi_io``, from edge 22 until CS_n rises
``request_toggle``     out    1      flips on every completed command
``request_write``      out    1      the command is a write
``request_address``    out    16     word address
``request_data``       out    32     write data
``answer_toggle``      in     1      copy of the request toggle from ``clk_sys``
``answer_error``       in     1      status bit ERROR
``answer_code``        in     3      status field CODE
``answer_data``        in     32     read data, zero with an error
=====================  =====  =====  ================================================

``regbus`` (``clk_sys``, synchronous reset ``rst`` from power-on, a
``clk_sys`` reset or the HOST bit):

=====================  =====  =====  ================================================
Port                   Dir    Bits   Meaning
=====================  =====  =====  ================================================
``request_*``          in     50     hand-over registers of ``qspi_port``
``answer_*``           out    37     answer registers for ``qspi_port``
``domain_in_reset``    in     4      ``clk_adc0``, ``clk_adc1``, ``clk_dac``,
                                     ``clk_eth_rx`` in reset, from ``reset_ctrl``
``bus_select``         out    5      one-cycle request, one bit per target
``bus_write``          out    1      write
``bus_address``        out    16     address, valid two cycles ahead of the request
``bus_wdata``          out    32     write data, valid two cycles ahead
``bus_cancel``         out    1      the access was ended without its answer
``bus_ack``            in     1      answer, OR of the targets
``bus_code``           in     3      error code, OR of the targets
``bus_rdata``          in     32     read data, OR of the targets
``write_failed``       out    1      a write ended with an error, to ``IRQ_STATUS``
=====================  =====  =====  ================================================

``TIMEOUT`` is 16.

``domain_bridge`` (``clk_sys`` side and domain side in one module, parameter
``MAPPED`` with one bit per address of the 16-word window):

=====================  ======  =====  ================================================
Port                   Dir     Bits   Meaning
=====================  ======  =====  ================================================
``clk_sys``            in      1      bus clock
``rst_sys``            in      1      ``clk_sys`` reset, clears only the wait state
``domain_in_reset``    in      1      the domain's reset state in ``clk_sys``
``bus_*``              in/out         bus target port, address bits 3:0
``clk_domain``         in      1      the domain's clock
``reg_request``        out     1      one-cycle access in the domain
``reg_write``          out     1      write
``reg_address``        out     4      word within the window
``reg_wdata``          out     32     write data
``reg_rdata``          in      32     read data for ``reg_address``, sampled with
                                      ``reg_request``
=====================  ======  =====  ================================================

The windows are ``0x007F`` for each ADC (0x0100 to 0x0106), ``0x000F`` for
``clk_dac`` and ``0x0001`` for ``clk_eth_rx``.

``reset_ctrl`` (``clk_sys``, reset by power-on alone):

=====================  =====  =====  ================================================
Port                   Dir    Bits   Meaning
=====================  =====  =====  ================================================
``power_on``           in     1      power-on reset, asynchronous, active high
``sys_pll_locked``     in     1      ``clk_sys`` PLL lock, asynchronous
``dac_pll_locked``     in     1      DAC PLL lock, asynchronous
``clk_adc0`` to        in     4      clocks of the domains it resets
``clk_eth_rx``
``clock_present``      in     4      clock detectors in ``clk_sys``: present from the
                                     first change of the watched counter, lost after
                                     32 cycles without one
``reset_hold``         in     4      host bits of ``RESET_CTRL``
``reset_sys_write``,   in     1, 1   SYS and HOST written
``reset_host_write``
``cause_clear``        in     12     W1C of ``RESET_CAUSE``
``rst_power_on``       out    1      power-on reset of the control registers
``rst_sys``            out    1      ``clk_sys`` reset
``rst_host``           out    1      reset of the port's ``clk_sys`` side
``rst_adc0`` to        out    4      domain resets, asserted at once, released by two
``rst_eth_rx``                       flops of the domain's clock
``domain_in_reset``    out    4      the reset state seen from ``clk_sys``, registered
``eclk_stop``          out    2      ECLKSYNCB stop of each ADC edge clock
``divider_reset``      out    2      CLKDIVF reset of each ADC divider
``clock_lost``         out    4      one-cycle pulse when a running domain's clock
                                     is lost
``reset_cause``        out    12     ``RESET_CAUSE``
=====================  =====  =====  ================================================

Parameters: ``PLL_WAIT`` 1,024, ``QUALIFY`` 1,250 (10 us), ``PULSE`` 16 and
``STEP`` 16 cycles.

``sys_registers`` holds every ``clk_sys`` register of the *Interface*
document except ``HOST_STATUS`` and ``RESET_CAUSE``. Its ports come in the
groups below. ``host_block`` passes them to the top level unchanged, except
the MDIO and snapshot groups, which now end inside the block.

============================  ===============================================================
Group                         Ports
============================  ===============================================================
bus target                    ``bus_*`` as above, ``host_write_failed``
resets and clocks             ``reset_hold``, ``reset_sys_write``, ``reset_host_write``,
                              ``reset_cause_clear``, ``reset_cause``, ``domain_in_reset``,
                              ``clock_present``, ``dac_pll_locked``, ``clock_lost``
unit status                   ``acq_state``, ``acq_restart_state``, ``fade``,
                              ``loss_of_signal``, ``carrier_locked``, ``rgmii_link`` (in
                              ``clk_eth_rx``), ``dac_started`` (in ``clk_dac``)
acquisition, RLS, carriers    ``acq_manual``, ``acq_restart``, ``acq_carrier_mode``,
                              ``acq_rls_enable``, ``acq_rls_init``, ``rls_k``,
                              ``rls_e_delta``, ``rls_e_limit``, ``rls_floor``,
                              ``carrier_gain``, ``carrier_lock_on``, ``carrier_lock_off``
FIR banks                     ``symbol_strobe``, ``fir_swap_latch``, ``fir_active_bank``,
                              ``coef_write``, ``coef_read``, ``coef_address`` (bank, branch,
                              tap), ``coef_wdata``, ``coef_rdata``
deskew                        ``deskew_adc0``, ``deskew_adc1`` (lane n in bits 7n+6:7n, FCO
                              as lane 4), ``deskew_write``
lines and lights              ``adc_pdn``, ``dac_reset_n``, ``dac_txen``, ``eth_rst_n``,
                              ``led``, ``host_irq_n``
MDIO                          ``mdio_register``, ``mdio_phy``, ``mdio_read``, ``mdio_start``,
                              ``mdio_write_data``, ``mdio_busy``, ``mdio_read_done``,
                              ``mdio_read_data``, to ``phy_management`` inside the block
snapshot                      ``snap_arm``, ``snap_trigger``, ``snap_source``, ``snap_post``,
                              ``snap_armed``, ``snap_triggered``, ``snap_done``, ``snap_start``,
                              ``snap_read``, ``snap_address``, ``snap_rdata``, ``snap_ready``, to
                              ``snapshot_buffer`` inside the block
counter events                ``ingress_gray`` (five 4-bit Gray counts in ``clk_eth_rx``),
                              ``egress_events`` (seven egress counts, cut frames and format
                              errors last), ``rs_codeword``, ``rs_corrected_0/1`` (bytes per
                              codeword), ``rs_uncorrectable``, ``rls_counts`` (the unmixer's
                              four 16-bit counts), ``acq_events``, ``sample_overflows`` (low
                              four bits of the sample FIFOs' drop count), ``transmit_gray``
                              (three 4-bit Gray counts in ``clk_dac``)
============================  ===============================================================

The ports below were added at the end of ``host_block``'s port list for the
snapshot buffer and the MDIO station. The inputs ``snap_armed``,
``snap_triggered``, ``snap_done``, ``snap_start``, ``snap_rdata``,
``snap_ready``, ``mdio_busy``, ``mdio_read_done`` and ``mdio_read_data``
stay in the list so that the present top level still builds, but the block
no longer reads them, and they can be tied to zero. The outputs of the two
groups still show what the register block sends inside.

=====================  =====  =====  ================================================
Port                   Dir    Bits   Meaning
=====================  =====  =====  ================================================
``pair_valid``         in     1      a pair is read from both sample FIFOs in this
                                     ``clk_sys`` cycle
``pair_i0``,           in     10     the pair, two's complement, branch 0 then
``pair_q0``,                         branch 1
``pair_i1``,
``pair_q1``
``frame_found``        in     1      one-cycle pulse when the frame search confirms
                                     its pilot peaks (frame search to branch
                                     alignment)
``eth_mdc``            out    1      MDC, low in a ``clk_sys`` reset
``eth_mdio_out``       out    1      MDIO drive
``eth_mdio_oe``        out    1      drive ``eth_mdio``, the tristate buffer is at
                                     the top level
``eth_mdio_in``        in     1      MDIO from the pin
=====================  =====  =====  ================================================

The loss-of-signal trigger is ``acq_events[0]`` and the uncorrectable one
the OR of ``rs_uncorrectable``, both ports that were there before.

``snapshot_buffer`` (``clk_sys``, synchronous reset ``rst`` = ``rst_sys``):

=====================  =====  =====  ================================================
Port                   Dir    Bits   Meaning
=====================  =====  =====  ================================================
``pair_*``             in     41     ``pair_valid`` and the four samples
``adc_in_reset``       in     2      ``domain_in_reset[1:0]``
``arm``,               in     1, 1   ``snap_arm`` and ``snap_trigger``
``host_trigger``
``source``, ``post``   in     2, 15  ``SNAP_CTRL`` source and ``SNAP_POST``
``los_entry``,         in     1 x 3  trigger pulses
``uncorrectable``,
``frame_found``
``armed``,             out    1 x 3  ``SNAP_STATUS`` bits
``triggered``,
``done``
``start``              out    14     ``SNAP_STATUS`` START
``read``, ``address``  in     1, 15  window read and word address
``rdata``, ``ready``   out    32, 1  window word, three cycles after ``read``
=====================  =====  =====  ================================================

``phy_management`` (``clk_sys``, synchronous reset ``rst`` = ``rst_sys``,
parameter ``HALF`` 25, the clk_sys cycles of each MDC half period):

=====================  =====  =====  ================================================
Port                   Dir    Bits   Meaning
=====================  =====  =====  ================================================
``start``, ``read``    in     1, 1   START pulse and the read bit of ``MDIO_CTRL``
``phy``,               in     5, 5   PHY and register address
``register_address``
``write_data``         in     16     ``MDIO_DATA``
``busy``               out    1      BUSY
``read_done``,         out    1, 16  one-cycle pulse at the end of a read, with its
``read_data``                        data
``mdc``, ``mdio_*``    both   1 x 4  pins as ``eth_mdc`` and ``eth_mdio_*``
=====================  =====  =====  ================================================

Registers in ``clk_sys``
------------------------

Control registers are reset by power-on alone and status bits, pulses and
counters by the ``clk_sys`` reset, as the *Interface* document says. A write
that fails its check (code 4 or 5) writes no field of the register. The
checks are START while ``mdio_busy``, carrier mode 3, ``k`` below 4,
``e_limit`` above 15, a carrier gain above 12 and ``SNAP_POST`` outside 1
to 16,384. A ``k`` from 9 to 15 is written as 8, so ``RLS_K`` holds 4 to 8
and resets to 6. ``RLS init`` pulses only when the same write sets MANUAL.
``dac_reset_n`` and ``eth_rst_n`` stay low for ``STARTUP_CYCLES`` (1,250,000,
10 ms) after the first release of the ``clk_sys`` reset.

The FIR port keeps ``FIR_ADDR``, the swap state and the active bank through
``clk_sys`` resets, like the banks themselves. SWAP sets SWAP_PENDING. The
next ``symbol_strobe`` latches the swap and pulses ``fir_swap_latch``, and
the 32nd strobe after it changes ``fir_active_bank``, clears SWAP_PENDING and
sets the swap-done interrupt. While SWAP_PENDING is set the RAM port belongs
to the FIR's copy, so ``FIR_DATA`` accesses and a second SWAP end with
code 4. ``coef_rdata`` must hold the word two cycles after ``coef_read``.
The write strobe starts low from configuration, because the banks hold the
coefficients loaded with the bitstream and a write in the first cycle would
change one.

Every counter adds a 4-bit increment per cycle. The ingress counts arrive as
Gray counts from ``clk_eth_rx``, and the block adds the difference of
successive values. While ``clk_eth_rx`` is in reset it follows the counts
without adding, so the counts going back to zero are not taken as events.
The unmixer's 16-bit counts are followed the same way, and the low four bits
of each difference carry every step because they move by one at most per
strobe. The sample FIFOs' drop count (two at most per cycle) is followed
like them. The transmit chain's restarts and errors arrive as Gray counts
from ``clk_dac`` that no reset clears, so they need no following during a
DAC domain reset. ``LOS_EVENTS`` and IRQ_STATUS bit 0 take the rising edge
of ``loss_of_signal`` (``los_entry``), which the snapshot's loss-of-signal
trigger uses too, because an ADC clock loss sets that status without the
controller's event ``acq_events[0]``. LATCH copies every running counter into its copy in one cycle, and
an event of that cycle goes into the running count after the copy.
LATCH_CLEAR also starts the running count from that cycle's event.

Reads of the window 0x8000 to 0xFFFF become ``snap_read`` with the word
address and wait for ``snap_ready``, which the buffer gives three cycles
later. They end with code 4 while ``snap_armed`` is set and ``snap_done``
clear. Writes to the window are accepted and ignored.

Snapshot buffer
---------------

``snapshot_buffer`` keeps the last 16,384 sample pairs in block RAM. A pair
is the four 10-bit samples of both branches as the sample FIFOs hand them on,
so an entry is 40 bits wide and the buffer holds 16,384 x 40 = 655,360 bits.
A DP16KD holds 16,384 bits in its 16K x 1 to 4K x 4 shapes, so 40 blocks are
needed, one bit of the pair each, which is also the estimate. The 2K x 9
shape adds the parity bits and could hold 36 of the 40 bits in 32 blocks,
with four 4K x 4 blocks for the rest, 36 in all. Every read would then pass
an 8-to-1 multiplexer and every write decode one of eight enables, and we
kept the plain 40.

The blocks are instantiated rather than inferred, for their output
register. A DP16KD output takes 4.3 ns from the clock without it and 0.7 ns
with it, and yosys does not use it. Without it the first out-of-context
route missed 166 MHz on the path from a block to its first fabric register
(see *Host block out of context, third runs*). The testbench uses a
behavioural model of the 16K x 1 shape (``tb/host/DP16KD.v``), which any
other Verilator bench of ``host_block`` needs as well.

ARM, the selected trigger and the pair are registered together at the input,
so a trigger and a pair that reach the block in the same cycle stay
together. Once armed, every pair taken while both ADC domains are out of
reset is written at the next address. The pair that arrives in the cycle of
``snap_arm`` is the first one written, and a trigger in that cycle already
counts, so ARM and TRIGGER written together give a capture whose first pair
is its trigger pair. The trigger pair is the first pair taken in or after the
cycle of the trigger, and the capture ends with the ``SNAP_POST``-th pair
counted from it, with the ``SNAP_POST`` of the ARM cycle. START is then the
address after the last pair. The write address runs on from one capture to
the next, and only a ``clk_sys`` reset sets it back to 0, so a capture
triggered early shows the newest pairs of the one before it, still in time
order, at the start of its own. For example, with
``SNAP_POST`` at 300 and the trigger 1,000 pairs after ARM, time order 0 to
15,083 holds the older capture's pairs and 15,084 to 16,383 the new ones,
with the trigger pair at 16,084.

A window read passes the RAM and its output register, and the branch is
picked and sign-extended in the third cycle. Reads and writes never meet,
because the register block refuses window reads while a capture runs. A
``clk_sys`` reset clears ARMED, TRIGGERED, DONE and START and ends the
capture, and the RAM keeps its contents.

PHY management
--------------

``phy_management`` sends one Clause 22 frame per START, with the fields and
data copied at START. MDC is ``clk_sys`` divided by 50, so 2.5 MHz with
200 ns high and 200 ns low, and each of the 64 periods of a frame starts
low. The station changes MDIO in the cycle in which MDC falls, which gives
a written bit 200 ns of setup and hold at the PHY. On a read it releases
MDIO for the turnaround and the data. It samples each data bit from a
two-flop synchronizer in the cycle that raises MDC, so it sees the pin
16 to 24 ns before the rising edge, and a PHY that takes the 300 ns of
Clause 22 after the previous rising edge leaves about 76 ns of margin before
board and pad delays. At the end of the 64th period MDC stays low, MDIO is
released, BUSY clears, and a read pulses ``read_done`` so that the register
block takes the data into ``MDIO_DATA``. A ``clk_sys`` reset ends a frame
in its first cycle with MDC low and MDIO released.

Clock crossings
---------------

Every held data path below must be constrained at the top level to a
maximum delay of one period of the faster clock, 8 ns for every path that
touches ``clk_sys``. The out-of-context routes give at most 2.2 ns on these
paths.

==============================  ===============================  ==================================================
From and to                     Signal                           Synchronizer
==============================  ===============================  ==================================================
``clk_host`` to ``clk_sys``     request toggle                   two flops in ``regbus``
``clk_host`` to ``clk_sys``     write flag, address, write data  held in ``clk_host`` until the next command
                                                                 completes, copied two cycles after the toggle
``clk_sys`` to ``clk_host``     answer toggle                    two flops on SCK, sampled on edges 20 and 21
``clk_sys`` to ``clk_host``     error, code, read data           held in ``clk_sys``, sampled on edge 22 only
                                                                 when the toggles match
``clk_sys`` to each domain      send toggle                      two flops in the domain
``clk_sys`` to each domain      write flag, address, data        held until the answer, copied in the domain
``each domain`` to ``clk_sys``  reply toggle                     two flops in ``clk_sys``
``each domain`` to ``clk_sys``  reply data                       held until the next request
``clk_sys`` to ``clk_adc*``     deskew change toggle             two flops in the ADC domain
``clk_sys`` to ``clk_adc*``     deskew taps                      held, taken on a toggle change and after reset,
                                                                 taken again if caught changing
``clk_eth_rx`` to ``clk_sys``   ingress event counts             4-bit Gray counts through two flops
``clk_eth_rx`` to ``clk_sys``   RGMII link                       level through two flops
``clk_dac`` to ``clk_sys``      DAC gearbox started              level through two flops
``clk_sys`` to each domain      reset                            asserted asynchronously, released by two flops
                                                                 of the domain's clock (``reset_sync``)
each domain to ``clk_sys``      reset state                      two flops
pins to ``clk_sys``             PLL locks                        two flops, and the ``clk_sys`` lock also
                                                                 through ``reset_sync`` as a reset
pins to ``clk_sys``             power-on                         ``reset_sync``
``clk_sys`` to ECLKSYNCB and    edge clock stop, divider reset   registered, asynchronous primitive inputs,
CLKDIVF                                                          16 cycles between steps
CS_n to ``clk_host``            decoder reset                    asynchronous assert, released at least 10 ns
                                                                 (tCSS) before the first SCK edge
==============================  ===============================  ==================================================

QSPI timing budget
------------------

The pin side of the port has its budget in the *Interface* document,
section Timing budgets. Each data lane passes a DELAYG of 127 taps into the
input register of its own I/O cell (``IFS1P3DX`` in ``qspi_port``), so the
path from the pin is the same in every placement, and the delay puts the
data after the late SCK tree, which reaches the I/O cells 2.5 to 4.5 ns
after the pin (assumed). ``make ooc-host-pins`` places the port with its I/O
buffers on the planned balls (A18, A19, B19 to E19), and its routed netlist
has each lane's delay and register in one SIOLOGIC cell (mode
``IREG_OREG``, ``FF.INREGMODE`` FF, ``DELAY.DEL_VALUE`` 127), as the run
record *QSPI port on its balls* shows. Before, the
capture registers sat in the fabric and their routing from the pins took
0.74 to 5.90 ns over the three full routes, against the 2.3 ns that the
budget then allowed.

The decoder runs one edge behind the input registers. The nibble of the
edge that completes a command is not copied into the fabric on that edge,
because SCK may stop there. The input registers stop taking nibbles instead
(their clock enable ``capture`` is cleared on that edge and set again by
CS_n), and the hand-over takes that nibble straight from them until the
next command's first edge. A read's last address nibble is also copied into
a fabric register on edge 7, so a read that waits behind a write to a slow
domain finds its address even if the host starts a new command soon after.
The decoder registers start from their reset values at configuration, so
that the first command after configuration is decoded even if CS_n never
rose before it.

Handshake within the dummy cycles. The read is handed over on edge 6 and its
answer toggle must reach the SCK flops before edge 20, 280 ns later.

=======================================================  ========
Step                                                     ns
=======================================================  ========
Request toggle through two flops, copied on the third    24
Decode, then the request one cycle later                 16
Access, at most the bus timeout of 16 cycles             128
Result registered and answer toggled                     8
Routing of the answer toggle, maximum-delay constraint   8
Total                                                    184
=======================================================  ========

That leaves 96 ns, as in the *Interface* document's budget, which counts
the decode and the request as two cycles because the register block needs
the address two cycles ahead of the request to meet 166 MHz. A write to a
stopped domain followed by a read still fits: the read is handed over at
least 135 ns after the write, the write ends within 176 ns, and the read
then answers within 168 ns more, at 344 ns against its deadline of 415 ns.
In ``host-budget`` the slowest answer toggle, a window read that is never
answered, came 175.8 ns after the request toggle, against the 176 ns of the
table without the routing allowance.

Resets
------

=======================  ===================================  ==============================================  ===============================================
Domain                   Sources                              Released                                        Host block while it is in reset
=======================  ===================================  ==============================================  ===============================================
``clk_sys``              power-on, ``clk_sys`` PLL lock, SYS  1,024 cycles after the lock returns, or at the  status, pulses and counters cleared, control
                                                              end of the 16-cycle SYS pulse                   registers kept, ``host_irq_n`` high, ``led`` low
port's ``clk_sys`` side  as ``clk_sys``, and HOST             as ``clk_sys``, or at the end of the 16-cycle   commands answered with code 1, or not at all
                                                              HOST pulse                                      when ``clk_sys`` stops, RESET_SEEN set
``clk_adc0/1``           power-on, loss of the clock, host    1,250 cycles (10 us) of presence, then the      accesses end with code 1, deskew taps taken
                         bit                                  edge clock stop, divider reset and releases     again after the release
                                                              16 cycles apart, and the host bit clear
``clk_dac``              power-on, loss of the clock or of    1,250 cycles of presence with the PLL locked,   accesses end with code 1
                         the PLL lock, host bit               and the host bit clear
``clk_eth_rx``           power-on, loss of RXC, host bit      1,250 cycles of presence, host bit clear        accesses end with code 1, ingress counts
                                                                                                              followed without counting
``clk_host``             CS_n high                            CS_n falls                                      decoder and ``qspi_io_oe`` cleared, the I/O
                                                                                                              cells' clock enable set, hand-over registers
                                                                                                              and the nibble in the I/O cells kept
=======================  ===================================  ==============================================  ===============================================

A domain counts as out of reset from the cycle in which ``domain_in_reset``
shows it released, which is the value that ``RESET_STATUS`` reads, and an
access decoded in that cycle is run. During the edge clock restart the
divided clock stops, so the controller ignores the clock detector in those
steps and looks at it again 16 cycles after the edge clock restarts. A
clock that has not come back then counts as lost. The restart order is stop
the edge clock, reset the divider, release the divider and then restart the
edge clock, so that the divider starts clean on the first edge.

Verification
------------

The testbench (``make test-host``) runs ``host_block`` in Verilator with
models of the FIR RAM, the domain registers, the clock detectors, a PHY on
MDIO with its pull-up, and a source of sample pairs, and with the
behavioural DP16KD of the snapshot buffer. Each clock runs on its own
picosecond time line at a random phase, the ADC clocks stop while the
controller stops their edge clock, and uninitialized flops and RAM bits start
at random values. A QSPI master drives the port at 50 MHz with tCSS 10 ns,
tSHSL 20 ns and tCSH 5 or 10 ns. Each test prints its own result line.

=========================  ======================================================================  ==========
Test                       Checks                                                                  Result
=========================  ======================================================================  ==========
``host-registers``         reset values, RW fields, range and busy refusals with ``HOST_STATUS``,  234 / 0
                           WO pulses, W1C with an event in the clearing cycle, status inputs,
                           lights, unmapped addresses, deskew taps read back from the ADC
                           domains, domain registers, window reads refused while armed,
                           ``DAC_TRIM`` apart from ``CARRIER_GAIN`` and written while the DAC
                           domain is in reset
``host-first``             a command during power-on reset is refused and never run later, the     325 / 0
                           first read after power-on, HOST, SYS and a PLL lock loss, swept in
                           2 ns steps across the release, succeeds from the first cycle out of
                           reset, cut commands and unknown opcodes
``host-cs``                writes with CS_n 5 and 10 ns after the last SCK edge at 32 phases       154 / 0
                           against ``clk_sys``, SCK then stopped, read back, each issued once,
                           back-to-back commands at the shortest tCSH and tSHSL, and writes
                           followed by one to four SCK cycles with other nibbles on the lanes
                           at 16 phases (8 of the 16 fail on a port whose I/O cells keep taking
                           nibbles after edge 14)
``host-r9``                an ADC read whose clock stops on edge 6 or 8 ends with code 2, the      54 / 0
                           next accesses succeed, the loss resets the domain, the restart steps
                           are 16 cycles apart, the domain answers again with no request
                           replayed, the bridge refuses with code 2 before the loss is seen, and
                           a DAC read pending when the DAC PLL unlocks ends with code 1 before
                           the timeout
``host-domain-reset``      every domain in reset by its host bit: reads and writes end with code   252 / 0
                           1 and reach nothing, the other domains answer, a host bit cleared
                           while the clock is lost, and a read swept across each domain's release
``host-timeout``           window reads answered 2 to 17 cycles after the request and never (the   31 / 0
                           bench overrides the buffer's answer flops): an answer in the 16th
                           cycle is taken, one in the 17th ends with code 2 17 cycles after the
                           request, and a late answer reaches no later access
``host-fir``               both banks after power-on, auto-increment and wrap, writes and reads    165 / 0
                           during a swap refused, SWAP while pending refused, FIR_ADDR written
                           during a swap, latch on the next strobe and bank change on the 32nd,
                           a write to the active bank, state kept through a SYS reset
``host-counters``          latched copies, the event of the latch cycle in the next copy,          29 / 0
                           LATCH_CLEAR with an event every cycle, 4-bit increments, the 16-bit
                           RLS count past its wrap, ingress Gray counts across an RGMII receive
                           reset, the drop count with two drops in some cycles across its 4-bit
                           wrap, cut frames and format errors, the three transmit counts from
                           ``clk_dac`` across a DAC domain reset, loss-of-signal entries with a
                           long loss counted once, counters cleared and controls kept by SYS
``host-rls-k``             ``RLS_K`` 6 after power-on, 4 to 8 kept, 9 to 15 read back as 8         55 / 0
                           on the register and on ``rls_k``, 0 to 3 refused with code 5 and
                           nothing written, the value kept through SYS and 6 again after
                           power-on
``host-settings``          every setting output (MANUAL, carrier mode, RLS enable, ``k``,          3 / 0
                           ``e_delta``, ``e_limit``, ``floor``, carrier gains and lock levels,
                           DAC trim)
                           watched every cycle through 24 random writes, SYS and domain resets
                           and RESTART pulses: each change comes the cycle after a write of its
                           register (fails with 7 stray changes when a SYS reset clears them)
``host-snapshot``          a hashed pair sequence at 64 pairs per 100 cycles against a model of    33,752 / 0
                           the capture rules, each trigger source with the other three pulsed
                           first and ignored: capture 1 with the host trigger, ``SNAP_POST``
                           5,000 and an ADC0 reset before the trigger, every one of the 32,768
                           words read and compared, the pair of the first cycle after the ADC0
                           release found, the trigger pair at 16,384 - ``SNAP_POST``, window
                           reads refused and writes ignored during the capture, the done
                           interrupt. Capture 2 on frame sync after 1,000 pairs, its start,
                           boundary and end checked against the earlier capture's words. ARM
                           during its readout, capture 3 on loss of signal with ``SNAP_POST``
                           16,384, capture 4 on uncorrectable codewords with ARM while armed,
                           capture 5 with ARM and TRIGGER in one write and ``SNAP_POST`` 1,
                           TRIGGER while not armed, a SYS reset in mid-capture
``host-snapshot-reset``    a SYS reset in mid-capture with ``SNAP_STATUS`` and a window word       254 / 0
                           read at 2 ns steps across its release: refused inside the reset,
                           cleared status and an answered read from the first cycle after it,
                           then a new capture
``host-mdio``              write frames and reads with PHY output delays of 0, 152 and 296 ns,     823 / 0
                           each of the 64 bits checked at the PHY with who drove it, MDC period
                           400 ns, high and low at least 160 ns, MDIO setup and hold at least
                           10 ns, no collision, START while BUSY refused, fields written during
                           a frame kept for the next one, a read from an absent PHY, a SYS reset
                           in mid-frame with MDC low and MDIO released from its first cycle,
                           then a full frame
``host-budget``            the time from SCK edge 6 to the answer toggle over 24 reads at random   295 / 0
                           phases each, against the figures of the *Interface* document: 55.3 ns
                           for a ``clk_sys`` register (56), 116.7 ns for ``clk_adc0`` (120),
                           87.7 ns for a window word (88) and 175.8 ns for a timeout (176)
=========================  ======================================================================  ==========

The results are those of ``make test-host`` with seed 1 on the tree of commit
8644656 with the ``host-cs`` addition, and at 6c7dbb1 seeds 1 to 16 passed as
well (not run again since). ``host-registers`` and ``host-settings`` are
those of 56b0b7a, where every test passed with seed 1 and those two with
seeds 2 and 3 as well. From a clean build on two cores, ``make -j2
lint-host test-host test-host-selfcheck`` takes 70 s, of which the snapshot
test runs about 27 s. ``make test-host-selfcheck`` builds the same
bench on a port whose hand-over registers CS_n resets and requires
``host-cs`` to fail there. ``make host-mutants``,
outside CI, plants 33 faults one at a time and requires the named test to
fail on each. The last three, a ``DAC_TRIM`` of 5 accepted, a ``DAC_TRIM``
write that also writes ``CARRIER_GAIN`` and control registers held while the
DAC domain is in reset, were run alone at 56b0b7a and each failed
``host-registers``. On the tree of 2cbecd3 it caught the first 29 (the I/O cells
taking nibbles after the last edge by ``host-cs``, 8 failures, loss of signal
counted every cycle and transmit counts taken whole by ``host-counters``),
and the 30th, settings cleared by SYS, failed ``host-settings`` with 7 stray
changes in a build of its own. At 6c7dbb1 it caught all 26 of that time,
among them a capture one pair
too long, pairs taken while an ADC domain is in reset, ARM that keeps
TRIGGERED, loss of signal triggering the uncorrectable source, swapped
branches in the window, a window read answered during a capture, a write
turnaround of 11, a lost first read data bit, MDC at 2.6 MHz, MDIO driven in
a reset, ``RLS_K`` 9 kept and a reset value of 8. Two faults of the first
list could not fail and were replaced: a branch bit taken from the other
stage of a copy that was redundant, which has since gone, and read data
shifted in from the second turnaround bit, which the 16-bit register drops
again.

Out of context, the QSPI port meets 50 MHz with room to spare, and the whole
block with the snapshot buffer meets every clock in one route, ``clk_sys``
at 166 MHz, on four seeds (176.4 to 181.5 MHz at 6c7dbb1). The figures and
the fixes that got there are in the run records *Host block out of context*.

Known limits
------------

* The input capture of ``qspi_io`` rests on assumed buffer, tap and clock
  insertion delays, which nextpnr does not model. The read data still leave
  from fabric registers, so their route to the pads depends on the placement.
* The block took 4,573 LUT cells, 4,258 flops and 40 DP16KD at 6c7dbb1, most
  of the logic in the 30 counters and their copies (36 now), against the estimate of 3,000
  LUTs and 40 RAMs for the snapshot, registers and host port together.
* The snapshot buffer's RAM is simulated with our own DP16KD model of the
  16K x 1 shape with the output register. Its timing of one read latch and
  one output register follows the primitive's documented modes, but it has
  not been compared with the vendor's simulation model, which is not used
  here.
* The old snapshot and MDIO inputs of ``host_block`` are unused until the top
  level connects the new ports and drops its own buffer and MDIO master.
* Verilator does not model metastability, so the synchronizers are checked
  only for their cycle behaviour, and the CS_n to SCK skew only at the
  behavioural level.
