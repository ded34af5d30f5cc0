Ring frames cut by a ring reset
===============================

The ring node of releases 1.0 and 1.1 took the tail of a frame that was under
way when its synchronized ring reset ended as a new packet. ``in_frame`` was
loaded from ``ring_in_frame`` at the first edge after the reset and
``in_position`` started at 0, so the node could not tell a frame already under
way from a new one. With the bytes 0x00, 0x00, 0x00 in the tail, the node
wrote 0x00 to ``TILE_ENABLE``, ``act_ready`` fell to 0 and stayed there, and
the bytes went east as a packet with hop 0xFF.

Mend
----

At db2c3bb the node keeps a flag ``in_gap`` that the ring reset loads with
``!ring_in_frame`` and that every edge with ``ring_in_frame`` at 0 sets, and
``in_frame`` loads only while the flag is set. The rule is written in
Sugarbird-SRM interface, Resets: after the release the node takes frames that
start at the third ``ring_clk`` edge or later, and a frame under way at that
edge is dropped whole and not sent on.

Test
----

The bench's ring monitor now drops a frame that is still under way at the
third edge after a release and expects none of it on ``ring_out`` (b1848fc).
The test ``ring_cut`` runs after the ring test in the ``ring`` run (seed 15),
because the sign-off bench holds at most twelve runs, with rows in flight
throughout:

- case A, a frame that starts at the second edge after the release, with the
  bytes 0x00, 0x00, 0x00, 0x00, V;
- case B, a frame that runs through the whole reset and goes on with the same
  bytes;
- case C, a write of 0x5A to ``TILE_ENABLE`` whose hop byte is taken at the
  third edge after the release, which must be performed.

On the node before the mend (f6f34f7), ``signoff run signoff/srm_top.toml
--only lock,design,bench`` gave bench 15 of 16 with ``BENCH FAIL ring: 13
errors``. The run alone::

    [2711.920 ns] MISMATCH ring_out_frame 1, expected 0
    [2819.920 ns] MISMATCH ring_out_data 00, expected ff (mask ff)
    [2839.920 ns] MISMATCH TILE_ENABLE reads 00 after a frame that started at the second edge after a ring reset
    [3159.091 ns] MISMATCH a frame that started at the second edge after a ring reset: act_ready 0 for 401 cycles with a row offered
    [3315.920 ns] MISMATCH ring_out_data 30, expected ff (mask ff)
    [3335.920 ns] MISMATCH TILE_ENABLE reads 30 after a frame that ran through a ring reset
    [3654.781 ns] MISMATCH a frame that ran through a ring reset: act_ready 0 for 402 cycles with a row offered
    BENCH FAIL ring_cut: 13 errors

Case C passes on both forms of the node. On the mended node::

    a frame that started at the second edge after a ring reset: 428 nonzeros accepted, act_ready 0 for at most 0 cycles with a row offered
    a frame that ran through a ring reset: 368 nonzeros accepted, act_ready 0 for at most 0 cycles with a row offered
    a write that started at the third edge after a ring reset: 278 nonzeros accepted, act_ready 0 for at most 21 cycles with a row offered
    BENCH PASS

At b1848fc the top's bench passes 16 of 16, coverage passes and mutants catch
30 of 30 and 20 of 20, and the four-state run passes 13 of 13.

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend
     - After
   * - A: ``TILE_ENABLE`` read
     - 0x00, ``act_ready`` 0 for 401 cycles
     - 0xFF
   * - B: ``TILE_ENABLE`` read
     - 0x30 (the byte V), ``act_ready`` 0 for 402 cycles
     - 0xFF
   * - C: write at the third edge
     - performed
     - performed
   * - bytes of a cut frame on ``ring_out``
     - sent on as a packet with hop 0xFF
     - none

Notes
-----

- A byte taken at the first edge of a ring reset meets a node not yet in
  reset, because the synchronizer takes two edges. It is still driven on
  ``ring_out`` at the next edge, and ``ring_out_frame`` is 0 from the third
  edge after the assertion, as the interface states. The monitor's old check
  wanted 0 one edge sooner, which held only because no test sent a byte at the
  first reset edge. In case B that byte is the hop byte, which goes east as a
  one-byte frame and changes no register there.
- ``act_ready`` can be 0 for some cycles without any fault, because the tiles'
  descriptor credits run out under traffic. The test therefore fails only when
  it stays 0 for more than 100 cycles with a beat offered.
