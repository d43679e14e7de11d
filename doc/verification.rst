Verification plan
=================

Every unit is checked against the bit-exact C++ model, and the model is
checked against the unit documents. The model's unit tests were written from
the documents by an engineer who did not write the model. The same split
holds for the unmixer, whose testbench was written from its document alone.
Other unit testbenches were written by their RTL's authors and are marked so
below, which is why the top-level testbench, written from the documents,
repeats their checks at the unit boundaries.

``make test`` is the CI command. Each stage prints ``name: N passed, N
failed`` and the last line sums them.

CI stages
---------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Stage
     - What it checks
     - Written by
   * - ``test-doc``
     - every document parses, is in the index, and uses the project's own
       terms
     - independent of the documents' authors
   * - ``test-pins``
     - the pin plan against the package database and the side, bank, pair
       and clock-pin rules, and 24 bad plans that must each fail
     - the plan's author
   * - ``test-model``
     - the model's units against their documents
     - independent of the model's authors
   * - ``lint-unmixer``, ``test-unmixer``
     - the RLS unmixer RTL bit for bit against the model, six cases
     - independent of the RTL's author
   * - ``lint-io``, ``test-io``
     - ADC capture, gearbox delay, sample FIFOs, DAC gearbox alignment
     - the RTL's author
   * - ``lint-fec``, ``test-fec``
     - RS encoder and decoder, interleavers, scramblers against the model
     - the RTL's author
   * - ``lint-host``, ``test-host``
     - QSPI port, register bus, domain bridges, resets
     - the RTL's author
   * - ``lint-eth``, ``test-eth``
     - RGMII, MAC, ingress, framer, egress against the payload model
     - the RTL's author
   * - ``lint-tx``, ``test-tx``
     - transmit chain at the DAC samples against the model's framing and
       shaping, frame timing after resets
     - the RTL's author
   * - ``lint-rxfe``, ``test-rxfe``
     - interpolators, timing loop, AGC, derotators, FIRs and bank swap
     - the RTL's author
   * - ``lint-rxbe``, ``test-rxbe``
     - frame sync, frequency estimation, acquisition controller, stream
       rotators, carriers and demappers
     - the RTL's author
   * - ``lint-common``, ``test-common``
     - the DSP multiplier wrapper against plain products
     - the RTL's author
   * - ``lint-top``, ``synth-top``, ``crossings-top``, ``pins-top``,
       ``pack-top``
     - the whole design: lint, ``synth_ecp5 -nowidelut``, the first flops of
       the synchronizers, the pin check on its ports,
       ``nextpnr-ecp5 --pack-only``
     - the top level's author
   * - ``test-top``
     - the short top-level cases
     - independent of the RTL's authors
   * - ``test-faults``, ``test-scripts``
     - planted faults in copies of the design, and the known-miss judge
     - independent of the RTL's authors

Known misses
------------

A test that fails on the design as it stands stays in and runs in every CI
run. Each of its failures is waived only by a line of
``tests/known_misses.txt`` that gives the suite, the most failures the line
waives, the pattern of the failure messages it covers and the reason:

.. code-block:: text

   top-counters | 1 | TX_RESTARTS did not count under any stimulus \(0 at the end\) | no stimulus ...

The pattern is a Python regular expression that must match the whole
message of a failure line, which is the text after ``FAIL <suite>:``, or
``not run:`` and the text after ``NOT RUN <suite>:`` for a check that could
not run. ``scripts/known_misses.py`` reads each stage's log and passes it
only when every failed check has its failure line, each failure line is
waived by the first line of the list for its suite that matches it, and no
line of the list waives more than its count. Anything else fails the stage:

* a failure that no line of the list matches, or more failures than a line
  waives,
* a count of failed checks other than the count of failure lines (the
  top-level bench prints at most 40 for each suite), or a failure line that
  names no suite,
* a missing closing line, or an exit status that disagrees with the checks,
* a line of the list that does not read as four fields with a valid pattern
  and a positive count.

A line of the list that waived nothing in a run is reported so that it can
leave the list. The last lines of ``make test`` count the waived failures
apart from the others. ``test-scripts`` checks the judge on 21 logs and 8
malformed lists and reads the committed list, and it was seen to fail on a
judge that waives every failure of a listed suite (run record *Known misses
judged by message and count*). The README's known issues repeat the list.

Cases that every area must show
-------------------------------

Each reset of one clock domain alone, in mid-traffic, followed by an access
in the first cycle after the reset ends. No port may accept a transfer while
the logic behind it is in reset. Strobes three cycles apart on every
``clk_sys`` unit. Each testbench is seen to fail once on a bad input, and the
way it was made to fail is kept as a make target or documented beside it.

Top level and release checks
----------------------------

The top-level testbench (``test-top`` in CI, ``test-top-long`` outside)
drives the board side of ``bedrock_top``: LVDS ADC lanes at 400 Mb/s
computed by the model's channel from the design's own DAC lanes, RGMII
frames in and out, and the QSPI host. It checks the ports, the DAC words,
the snapshot window and the unmixer against the model, and measures each
frame's latency. Its cases and criteria are in the top-level testbench
document. The planted-fault check (``test-faults``) plants the faults of its
committed table in copies of the design and requires the covering test to
fail for each.

The in-place checks (``test-inplace``) compare every unit inside
``bedrock_top`` with its model during a short link run, written from the
documents by an engineer who wrote none of those units (*In-place unit
checks*). The release checks (``release-coverage``, ``release-smoke``,
``release-xcheck`` and ``make release``) run outside CI, as the *Release
flow and checks* document gives, and a self-test of each check's failure on
bad input (``test-release-selfcheck``) runs in it. Their first run is the
record *Release checks 1*. The long top-level runs (``test-top-soak``,
``test-top-rates``, ``test-top-lengths``) are recorded in *Top-level
testbench, soak, rates and lengths*. What is still open is in the README's
known issues.
