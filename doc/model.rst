SUVA-TDF reference model
========================

The reference model is an executable form of the specification (*SUVA-TDF specification*), written
in Python 3 with the standard library alone. It takes the PHY beats of each link and gives the rows
that the drain presents, the retry requests, the retry tables, the counters and the registers. It is
used in two ways: its own unit tests check it against the specification's rules, and the cross-check
replays a testbench trace through it and compares the outcome with what the design did.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/suva_model.py``
     - the model, one class for each unit
   * - ``model/suva_encode.py``
     - a target-side encoder that turns frames into scrambled lane beats with markers, slip and skew
   * - ``tests/test_model.py``
     - unit tests of the model and the encoder, and of the cross-check on a good and a bad trace
   * - ``tests/crosscheck.py``
     - replay of a testbench trace through the model

Units
-----

.. list-table::
   :header-rows: 1

   * - Class
     - Function
   * - ``Lane``
     - slip offset, lock and loss of lock, marker detection, descrambler state
   * - ``Deskew``
     - per-lane FIFOs aligned on markers, up to 32 beats of skew, alignment errors
   * - ``Framer``
     - block stream, start block check (CRC-8 and fields), data blocks, CRC-32 trailer, framing errors
   * - ``Tracker`` and ``RetryTable``
     - the outcome table of the specification's section Retry, requests, repeats, sequence gaps, and
       the table entry of every frame that passes its header check
   * - ``Capture``
     - each source's byte stream, room counted in words at the start block, commit or roll back at the
       frame's end, closes by ``FLUSH`` and by the idle timer
   * - ``Queues``, ``Buffer``
     - enable, base and size of the 64 queues, rows ready to drain, the four banks with word ``k`` of
       queue ``q`` in bank ``(k + q) mod 4``
   * - ``Drain``
     - reads a row from the four banks, rotates it into order and gives ``drain_bytes`` and the zero fill
   * - ``Link``, ``Subsystem``
     - the partition and the top, with the register map and the interrupt status

What the model abstracts
------------------------

The model is not cycle-exact. It keeps the order of events and their contents, and it uses cycles
only where the specification makes an outcome depend on time. A frame is decided
``DECISION_LATENCY`` (12) cycles after the beat that completes it, which is the decision cycle of
the specification's retry cycle table. The pipeline, the crossbar, the staging queues and the bank
scheduler are not modelled, so their timing is not checked by the model. The drain latency, the
retry latency, the throughput and the behaviour under back-pressure are measured by the testbench.

The tracker decides a frame when its last block arrives, so frames are decided in stream order. A
resynchronize or a gap from the retry limit is taken to fall inside every frame whose start block came
before it, and such a frame is recorded as out of sequence instead of being adopted. A CRC or framing
error is counted for every frame that fails its trailer or framing, also outside ``E``, where the
specification leaves the count open.

The following are not modelled. Core and APB resets are seen only as the model's initial state, so
a trace with a core reset in mid-traffic cannot be cross-checked. The table sweep after reset is
represented by a cycle before which the links discard PHY input (``--discard-until``). APB timing,
the register handshake and the interrupt's synchronizer are left out, and the interrupt is only the
status and enable registers.

Decisions taken from the trace
------------------------------

Where an outcome depends on timing that the model does not have, the cross-check takes it from the
trace:

- APB writes are applied at their trace cycle, and only when the trace shows them ending with OKAY.
- A retry request's timer starts at the cycle the trace shows it taken by the PHY.
- A queue's head advances at the cycle the trace shows a row drained, so room is counted from the
  design's own drain progress.

Events closer than ``--slack`` cycles (16 by default) count as a race that the design's timing
decides, and both outcomes are accepted:

- A retry timeout that expires within the slack of the expected frame's arrival may or may not
  repeat the request.
- A ``FLUSH`` write or an idle-timer expiry within the slack of a frame of the same source may close
  the row before or after the frame's bytes, and the timer may not close it at all. The design's
  drained row count for that row chooses.
- A frame whose room decision changes with a drain within the slack is captured if the design's
  drained byte stream of its queue holds its payload at that place.
- Rows discarded by disabling a queue may still be drained while they are in flight.

The specification leaves the order between queues free, so rows are compared in order within each
queue only. It also leaves open, for a ``FLUSH`` of a source whose frame is in progress, only what
depends on whether that frame is accepted, which the model follows exactly.

Running the unit tests
----------------------

Run the tests from the repository's root::

   python3 -m pytest -q tests/test_model.py

They need pytest (``python3 -m pip install pytest``). Each test prints what it checks when run
with ``-s``.

Running the cross-check
-----------------------

Run the testbench with ``+trace`` and pass its output to the cross-check, as a file or on standard
input::

   python3 tests/crosscheck.py run.log
   python3 tests/crosscheck.py < run.log

Lines that do not begin with ``TRACE`` are ignored. The trace format is:

.. list-table::
   :header-rows: 1

   * - Line
     - Event
   * - ``TRACE beat <link> <cycle> <data>``
     - a beat on ``phyN_rx_data``, 132 hex digits, most significant first
   * - ``TRACE retry <link> <cycle> <seq>``
     - a request taken by the PHY, sequence number in hex
   * - ``TRACE drain <cycle> <queue> <bytes> <data>``
     - a row taken on the drain port, 256 hex digits, most significant first
   * - ``TRACE apb <cycle> <W|R> <address> <data> <OK|ERR>``
     - an APB transfer, address and data in hex
   * - ``TRACE end <cycle>``
     - the end of the run

Cycles are ``core_clk`` cycles. The cross-check compares, for each queue, the design's drained rows
in order (``drain_bytes`` and all 128 bytes, so the zero fill is checked too) with the model's, and
for each link the sequence numbers of the retry requests taken, in order. It prints its progress and
every difference, and it ends with ``CROSSCHECK PASS`` (exit code 0) or ``CROSSCHECK FAIL`` (exit code
1, or 2 when the trace cannot be read or holds no beats). A row that the model holds ready, or a
request that it presents, more than ``--settle`` cycles (2,000 by default) before the end of the
trace and that the design never drains or makes, is a difference. APB reads of configuration
registers that differ from the model, and writes whose response differs, are printed as notes and do
not fail the check.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--latency``
     - 12
     - cycles from a beat to the frame decisions it causes
   * - ``--slack``
     - 16
     - cycles within which two events count as a race
   * - ``--settle``
     - 2000
     - cycles before the end of the trace after which undrained rows and requests are not reported
   * - ``--discard-until``
     - 0
     - cycle before which the links discard PHY input
   * - ``--max-differences``
     - 10
     - differences after which the replay stops

What the cross-check leaves unchecked
-------------------------------------

Because only content and order are compared, the cross-check does not see a design that is late or
early by a few cycles, a drain order between queues, the counters, the retry table and the status
registers read over APB, or the interrupt. A race inside the slack is accepted in either outcome, so a
design that always takes the wrong side of such a race passes. The trace shows only requests that
the PHY takes, so a missing repeat followed by a later one of the same number looks like a repeat
taken late, and only a request that is never taken at all is reported.
