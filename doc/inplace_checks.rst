In-place unit checks
====================

The in-place bench runs ``bedrock_top`` on the board of the top-level
testbench and watches every unit at its own ports while the link carries
traffic. Each unit's inputs, as the unit took them, drive that unit's model
from the model library, and each output the unit gives is compared with the
model's, sample by sample and bit for bit. The checks were written from the
unit documents and the port tables of the RTL documents. They read the
design only at the ports those tables list, plus the few signals named
below, and they never assume a pipeline depth that the documents leave
open. The sources are in ``tb/inplace`` and the make targets in
``mk/inplace.mk``.

How a unit is watched
---------------------

Verilator makes the listed signals public through ``tb/inplace/probes.vlt``,
and the bench reads them through the pointers of Verilator's symbol table,
which costs no more than a memory read. Every check runs at the falling edge
of its unit's clock, where each input holds the value that the next rising
edge takes. A probe that the design does not have makes its unit report
``not run``, which counts as a failure.

Outputs are matched to inputs by order and by the unit's own strobes, never
by a fixed number of cycles, so that a unit whose pipeline changes while its
ports and its model stay the same still passes. Where a document leaves
open at which output an input takes effect, the check forks the model: every
fork applies the change at another output within a window, each RTL output
drops the forks that disagree with it, and the check fails when none is
left. The forks are used for three things:

* the front end's slot controls (``timing_track``, ``timing_both``,
  ``agc_hold``, ``agc_settle``) and ``timing_hold``, each change tried at
  every output of the 24 after it
* the frame sync's ``arm`` (two strobes either side of ``arm_strobe``) and
  ``stop`` (16 inputs before to 2 after the cycle it was seen in)
* whether a ``sym_clear`` of a stream rotator or carrier acts before or
  after its own strobe, and whether a rotator's ``sym_freq`` already turns the
  strobe that carries it

The derotator frequencies are not forked. A small frequency change moves the
derotator's 10-bit phasor only now and then, so forks over it live for
thousands of outputs, and the port
table gives the rule exactly: the step after an output uses the frequency
present eight rising edges before the edge that puts the output on ``z``,
which is the value read at the falling edge nine before.

What each check compares
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 27 20 35

   * - Unit (instance)
     - Inputs taken
     - Model
     - Compared
   * - front end (``receive``)
     - sample pairs taken (``pair_valid`` and ``pair_ready``), controls, frequencies
     - ``FrontEnd``
     - ``z`` of both branches, strobe flag and ``mu`` of every T/2 output, AGC output power of every strobe
   * - FIR (``receive``)
     - ``z`` and strobe, coefficient writes, ``fir_swap_latch`` after ``symbol_strobe``
     - ``DispersionFir`` of both branches
     - ``x`` of both branches at every ``x_valid``, the swap counted from the latching strobe
   * - frame sync (``backend.sync``)
     - ``z`` and strobe, ``arm``, ``arm_strobe``, ``stop``
     - ``PilotCorrelator``, ``FrameSync``
     - both correlator metrics of every step, failed, confirmed, aligned, check and hits, slip, frame position of every strobe
   * - estimator (``backend.estimator``)
     - strobes with ``x`` and position, ``start_coarse``, ``invalidate``, ``prediction``
     - ``FrequencyEstimator``
     - block ends, coarse frame count and the four coarse angles, fine steps of both branches and the stream, once ``busy`` falls
   * - stream rotators (``backend.rotate0``, ``backend.rotate1``)
     - ``y``, ``sym_freq``, ``sym_clear``, carrier references
     - ``StreamRotator``
     - every rotated symbol, every reference turned back by its own symbol's phase, the reference tags
   * - carriers (``backend.carrier0``, ``backend.carrier1``)
     - ``y``, position, mode, ``sym_clear``, gains and thresholds
     - ``Carrier``
     - ``z``, ``phase``, ``ref_valid`` and ``ref`` of every symbol, the demapped bits, the lock detector after each symbol
   * - back-end joins (``backend``)
     - FIR outputs, carrier positions, rotated references
     - the *Receive back end RTL* document
     - ``x`` to the unmixer in strobe order, ``upd`` on every fourth frame position, the reference of strobe ``n - 8`` at strobe ``n``
   * - unmixer (``unmix``)
     - as the top-level testbench's replay
     - ``Unmixer``
     - every ``y`` and the newest weights after every update
   * - byte cutting (``bytes``)
     - demapped bits, position, decode flag
     - the cut of the *Payload path* document, ``demap_frame_bytes``
     - decoder bytes of both streams with their start marks, whole frames against ``demap_frame_bytes``
   * - deinterleavers (``decode0``, ``decode1``)
     - ``fec_receive`` input bytes
     - ``Scrambler``, ``Deinterleaver``
     - every byte at the decoder's input, before the forced errors
   * - RS decoders (``decode0.decoder``, ``decode1.decoder``)
     - the bytes at its input, forced errors included
     - ``rs_decode``
     - every message byte, ``out_uncorrectable`` and ``out_corrected`` of every codeword, ``out_last``
   * - transmit chain (``transmit``)
     - framer pairs
     - ``rs_encode``, ``FrameTransmitter``, ``Shaper``
     - every sample of both streams at every ``sample_take``, and the 32 zero takes from the release to pilot 0 of air frame 0
   * - framer (``ingress``)
     - the frames at the RGMII pins, each with the delimiter time ``start_time`` that the framer computed for it
     - ``Ingress``
     - every pair byte of every air frame
   * - egress (``egress``)
     - decoded bytes, flags, stamps, ``lock_lost``
     - ``Egress``
     - every frame at the RGMII transmit pins: its bytes, TX_ER from the byte the model gives, and its delimiter cycle
   * - host block (``host``)
     - counter events at its ports, ``loss_of_signal``, sample pairs, ``coef_*``
     - the *Interface* document
     - latched counters 0x0080 to 0x0099, coefficient words and their addresses at the FIR port against the host's writes, the snapshot window against the pairs that reached the block

The egress's delimiter cycle is read as the egress time of the ``clk_sys``
cycle whose rising edge launched the TXC edge of the delimiter's first
nibble, less the four cycles to the pins that the *Ethernet payload RTL*
document gives. The counters are summed from the events at the host block's
ports and compared with the latched registers for any latch cycle from two
before to eight after the cycle in which ``LATCH`` reaches the counter bank
(``host.registers.counters.latch``), since the events cross a synchronizer
or a register before they count. ``LOS_EVENTS`` is summed from the rising
edges of ``loss_of_signal``, which is what the *Interface* document calls an
entry into loss of signal. A frame's delimiter time in the framer comes from
its record, so the model makes exactly the framer's chunk decisions, and
the records are matched in order with the frames sent of 64 bytes or more.

The link run
------------

Each run is a fresh power-on with the top-level testbench's default board:
its channel, clock offsets, wander and noise. The host loads bank B with the
taps that ``design_fir`` gives for 30 dB and swaps it in, and the receiver
acquires. Traffic of mixed lengths (64 to 1,518 bytes, with one 9,216-byte
frame in the quick run and one in 16 in the full run, and one frame in 23
with a bad FCS) then runs at about 300 Mb/s. During
it the snapshot is armed on the uncorrectable-codeword source with
``SNAP_POST`` at 300, errors are forced into both decoders, and bank A is
loaded with the taps for 24 dB and swapped in mid-traffic. The counters are
latched and read twice, and the snapshot window is read once it is done.

Errors are forced at the RS decoder's input, the output register of the
deinterleaver (``decodeN.deinterleave.out_data``, written through
``public_flat_rw``) in the cycle after it is loaded, so the decoder takes
the changed byte and the deinterleaver check still sees the byte as it came.
Each planned codeword gets its errors at distinct random positions with
random nonzero values. Codewords with errors are three apart, so the
controller never sees the 16 bad pairs in a row that end decoder lock, and
the first one of nine errors or more comes more than a snapshot window
after ARM.

The two variants differ in length:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Variant
     - Forced errors per codeword, in order
     - Traffic
   * - ``--quick`` (CI)
     - stream 0: 1 to 10, 12, 16; stream 1: 8, 9, 12, 3
     - 1.6 ms, the window read around the trigger pair and at both ends
   * - full
     - the above, then stream 0: 8, 9, 11, 13, 14, 15, 8, 7, 9, 16; stream 1: 1, 8, 9, 10, 16
     - 5 ms, every seventh pair of the window as well

A codeword with nine or more forced errors must be flagged uncorrectable
and one with eight or fewer corrected with that count, beside the bit-exact
comparison with ``rs_decode``, and ``RS_UNCORRECTABLE_0`` must equal the
flagged codewords of stream 0 that left the decoder.

Planted defects
---------------

``--plant UNIT`` perturbs one unit's model, or the value the check expects,
in one place, and ``--plant all`` does all of them in one run, since every
model is fed from the RTL and not from another model.
``make test-inplace-plants`` runs ``--plant all`` and requires each unit's
line to show a failure.

==============  ==================================================================  ==========================================
Unit            Defect                                                              Check that fails
==============  ==================================================================  ==========================================
frontend        LSB of branch 1's ``z`` (real part) at output 20,000                ``z``, strobe and ``mu``
fir             bit 1 of branch 0's ``x`` (imaginary part) at output 3,000           ``x`` of every strobe
framesync       branch 1's metric plus one at step 30,000                           correlator metrics
estimator       coarse angles xor 4, fine step of branch 0 plus one                 coarse angles, fine steps
rotator         LSB of the rotated symbol at symbol 4,000                           rotated symbols
carrier         LSB of the demapped bits at symbol 5,000                            demapped bits
controller      LSB of the FIR output handed on at strobe 6,000                     FIR outputs to the unmixer
bytes           bit 4 of stream 1's byte 30,000                                     decoder bytes
deinterleaver   bit 6 of byte 7 of stream 0's codeword 30                            deinterleaved bytes
decoder         bit 0 of message byte 100 of stream 1's codeword 40                 decoded bytes
transmit        stream 1's Q sample plus one at frame 20, symbol 100                samples at every take
ingress         bit 0 of pair byte 3 of air frame 60                                pair bytes
egress          bit 7 of the last byte of the fifth frame                           frame bytes and TX_ER
counters        RS_CODEWORDS as read plus one                                       latched counters
coefficients    bit 16 of the 41st word written                                     coefficient writes at the FIR port
snapshot        LSB of branch 1's Q at the trigger pair                             window pairs
==============  ==================================================================  ==========================================

The unmixer's replay is the top-level testbench's own code, which this bench
compiles and does not change, so its defect is planted in the RTL instead.
The same target builds the bench a second time on a copy of ``rtl`` in which
one line of ``unmixer`` rounds ``y1r`` and then flips its LSB, and that run
must fail the unmixer's check. The target stops with a failure if the line
is no longer in the unmixer.

Make targets
------------

========================  ===============================================================================
Target                    Runs
========================  ===============================================================================
``test-inplace``          CI: the quick link run, about 2 minutes after a build of about 3 minutes
``test-inplace-long``     the full link run, about 5 minutes, outside CI
``test-inplace-plants``   the quick run with every model defect planted and the run on the unmixer
                          copy, each unit must fail
========================  ===============================================================================

The run prints one table row per compared aspect with the number of samples
it compared, a line ``unit NAME: N passed, N failed`` per unit and the closing
line ``test-inplace: N passed, N failed``, where each aspect is one check. An
aspect that compared fewer samples than the bench requires of it fails as
``too few``, so a unit that stopped producing outputs cannot pass.

Results
-------

The run record *In-place unit checks, first runs* gives the figures, the
commit and the failures found.

What is not checked
-------------------

* The acquisition controller's state sequence is not compared with the
  model's ``RxChain``, because the RTL applies its frame-end step and the
  carrier lock later than the model, by the two delays of the back end
  document, and the controller is being changed. Only its joins are checked:
  the FIR outputs it hands on, the update flags and the references.
* The forks accept a control change at any of the 24 outputs after it, so
  these checks do not pin the front end's control latency, and they do not
  pin the frame sync's ``stop`` to one input.
* The estimator's ``coarse_count`` port is seven bits wide and stops at 127,
  where the model's count goes on. The check compares it with the model's
  count limited to 127, which no document states.
* The link run has no reset in mid-traffic, no ADC or DAC clock stop and no
  fade. The FIR check rebuilds its model after a ``clk_sys`` reset with the
  banks kept, but no run has exercised that path.
* The framer check does not follow a reset of the transmit side, frames
  refused for room or a cut frame whose record is missing, because the
  matching of records to frames assumes that every frame of 64 bytes or more
  is taken.
* The quick run reads 512 words of the snapshot window, the full run 5,176.
  Neither reads all 32,768, which would take 21 ms of board time.
* ``SAMPLE_OVERFLOWS``, ``ETH_OUT_CUT``, ``FORMAT_ERRORS`` and the clock-loss
  counters are not compared. The documents do not say which bits of
  ``egress_events`` carry the egress's cut frames and format errors, and the
  run has no overflow or clock loss to count.
* The converters (ADC capture, gearbox and sample FIFOs, DAC output) are
  checked by the top-level testbench's snapshot and DAC-pin checks, not
  here.
