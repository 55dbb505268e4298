Coastline-CTU interface specification
=====================================

The block talks to the channel estimator on its west edge and to the MU-MIMO
detector on its east edge, over two 128-bit valid/ready links. Configuration
arrives in-band on the input link, and read responses return tagged on the
output link. Every transfer, register access and ordering rule that you can
observe at the ports is given here, fully enough to verify from. The
arithmetic is given in the specification (Coastline-CTU specification,
section Function).

Ports
-----

============== ===== ===== ===== ===================================================
port           dir   width edge  timing in ``func`` and ``mbist``
============== ===== ===== ===== ===================================================
``clk``        in    1     south 1.0 GHz; 100 MHz in ``scan_shift``
``rst_n``      in    1     south asynchronous, active low, at least 2 cycles
``in_valid``   in    1     west  400 ps input delay
``in_first``   in    1     west  400 ps input delay
``in_last``    in    1     west  400 ps input delay
``in_data``    in    128   west  400 ps input delay
``in_ready``   out   1     west  400 ps output delay
``out_valid``  out   1     east  500 ps output delay
``out_first``  out   1     east  500 ps output delay
``out_last``   out   1     east  500 ps output delay
``out_data``   out   128   east  500 ps output delay
``out_ready``  in    1     east  500 ps input delay
``sym_strobe`` in    1     south 40% of the period
``test_mode``  in    1     south static; 0 in ``func`` and ``mbist``
``scan_en``    in    1     south 40% of the period; 0 outside scan
``scan_in``    in    32    south 40% of the period
``scan_out``   out   32    south 50% of the period
============== ===== ===== ===== ===================================================

Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF, 10 fF on the
``out_`` ports. Every port is registered, with at most a buffer between the
pin and its flop, with one exception: ``out_ready`` drives the hold or advance
select of the output register through a buffer tree, because a full-rate
valid/ready source must know in the same cycle whether its word was taken.

``scan_out`` carries the last flop of each scan chain. It is defined only in
scan shift; in functional mode it shows whatever that flop holds, which need
not be reset.

Links
-----

A word moves on a link at a rising edge of ``clk`` where valid and ready are
both high. A sender keeps valid, data, first and last stable until the word
moves. ``first`` is high on the first word of each packet and ``last`` on its
final word; a one-word packet has both. ``in_ready`` comes from a flop, and the
ingress takes words into a two-word skid buffer, so the estimator can send a
word in every cycle in which ``in_ready`` is high.

``out_valid`` never falls before its word has moved, and the block sends a
packet's words back to back when ``out_ready`` allows and the words are ready.
The detector can hold ``out_ready`` low for any time. Words are never lost or
sent twice.

Packets
-------

The first word of every packet is a header. Bits not named are reserved: the
block ignores them on input and sends them as 0.

Input header
~~~~~~~~~~~~

======== ===========================================================
bits     field
======== ===========================================================
[7:0]    type: 0x01 anchor, 0x02 delta, 0x03 configuration write,
         0x04 configuration read
[15:8]   sub-band, 0 to 90 (anchor, delta)
[23:16]  register address (configuration)
[31:24]  tag (configuration read)
[47:32]  1/w0, signed, scale 2^-10 (delta); write data [15:0] (write)
[63:48]  1/w1, signed, scale 2^-10 (delta); write data [31:16] (write)
======== ===========================================================

======================= ====== =====================================================
packet                  words  body
======================= ====== =====================================================
anchor                  37     header, then tiles t = 0 to 35 of the sub-band's P
delta                   9      header, then factor words w = 0 to 7
configuration write     1      header
configuration read      1      header
======================= ====== =====================================================

Factor word w holds U[2w+i][k] for i, k in {0, 1} as entry e = 2i + k, in the
tile layout: entry e in bits [32e+31:32e], I in the low half and Q in the high
half.

Output packets
~~~~~~~~~~~~~~

================= ====== ============================================================
packet            words  contents
================= ====== ============================================================
update            37     header: type 0x82 in [7:0], sub-band in [15:8]; then the
                         tiles t = 0 to 35 of the updated inverse
read response     1      type 0x84 in [7:0], address in [23:16], tag in [31:24],
                         register value in [63:32]
================= ====== ============================================================

Malformed packets
~~~~~~~~~~~~~~~~~

A packet is malformed if its type is unknown, its sub-band is 91 or more, or
its length is wrong: ``in_last`` before its last word, no ``in_last`` on its
last word, or a word with ``in_first`` before it ends. The ingress counts each
malformed packet once in ``BAD_PACKETS`` and writes nothing for it, with two
exceptions. An anchor has already written its tiles by the time a wrong
length shows, so its sub-band's anchored bit stays clear until a good anchor
arrives. A delta's factor words are written but the delta is never queued. A
malformed delta for an unanchored sub-band counts in ``BAD_PACKETS`` only.
A malformed read gets no response.

A word with ``in_first`` always starts a new packet, and the packet it cut
short is malformed. Words that arrive outside a packet (without ``in_first``
after a packet ended) are discarded without a count. After a reset the
ingress therefore discards the rest of any packet that the estimator was
sending, and takes the next one whole. After a reset of the block the
detector sees the next ``out_first`` and abandons any packet that it had not
finished.

Registers
---------

Registers are 32 bits wide, at 8-bit addresses. A write to a read-only or
unused address is ignored, and a read of an unused address returns 0.

======= ==================== ==== ===========================================================
address name                 kind fields
======= ==================== ==== ===========================================================
0x00    ``ID``               RO   0x43540001
0x01    ``CONTROL``          WO   bit 0 ``mbist_start``: 1 starts MBIST; bit 1 ``clear``:
                                  1 clears ``BAD_PACKETS``, ``DROPPED_DELTAS`` and
                                  ``STATUS.overrun``; reads return 0
0x02    ``STATUS``           RO   bit 0 ``overrun`` (sticky); bit 1 ``mbist_busy``;
                                  bit 2 ``mbist_done``; bit 3 ``mbist_fail`` (any macro);
                                  bit 4 ``engine_busy``; bit 5 ``half``, the half the
                                  ingress writes
0x03    ``BAD_PACKETS``      RO   [15:0] malformed packets, saturating at 0xffff
0x04    ``DROPPED_DELTAS``   RO   [15:0] deltas dropped for an unanchored sub-band,
                                  saturating
0x05    ``MBIST_FAIL``       RO   [19:0] one bit a macro, 1 = failed the last MBIST run
0x06    ``SYMBOLS``          RO   [15:0] ``sym_strobe`` pulses since reset, wrapping
0x07    ``MBIST_CYCLES``     RO   [15:0] cycles of the last MBIST run, from the run's
                                  start, after any wait for an idle engine, to
                                  ``mbist_done``
======= ==================== ==== ===========================================================

The configuration registers take configuration packets in link order. A packet
can wait behind earlier reads whose responses the output has not yet taken. A
write acts when it is taken. A run that a ``CONTROL`` write with
``mbist_start`` requests waits until the engine is idle and no anchor or delta
is being written, and starts. From the cycle after that write is taken until
the run ends, ``STATUS`` shows ``mbist_busy`` 1 and ``mbist_done`` 0, also
while the run waits to start. A read behind the start write therefore never
shows the previous run as done. ``mbist_done`` is set when the run ends.
``MBIST_FAIL``, ``mbist_fail`` and ``MBIST_CYCLES`` keep the previous run's
values until the run starts, and are cleared then. Read them only once
``mbist_done`` is 1. With the engine idle the run starts a few cycles after
the write is taken, so whether a read close behind the write returns the old
or the cleared values is left open. ``MBIST_CYCLES`` counts from the run's
start, after any wait for an idle engine, to ``mbist_done``, and holds its
count after the run ends. A ``CONTROL`` write that sets ``mbist_start`` while
MBIST is waiting to start or running is ignored. Where a ``clear`` and a count
meet in one cycle, the clear wins. A read returns the registers as they stand
when it is taken, with the counts of every packet ahead of it on the link. A
clear clears the counts of the packets ahead of it and an overrun raised until
it is taken.

``engine_busy`` is 1 from the cycle after the last word of an accepted delta
is taken until its update's write-back ends, and while any other update is
queued or in flight. Once it reads 0 after the last delta, every update has
been written back. Up to 9 words of the last update packet can still wait in
the output stage when ``out_ready`` is low, so wait for that packet as well
before a reset or a clock stop. A delta dropped for an unanchored sub-band
never sets ``engine_busy``.

Releases 1.0 to 2.0 differ on ``mbist_busy``, ``mbist_done`` and
``engine_busy``, and releases 1.0 to 4.0 on a clear that waits behind reads.
The integration notes give these errata.

Symbol strobe
-------------

``sym_strobe`` is a one-cycle pulse at each symbol start. Each pulse flips the
half that the ingress writes and counts in ``SYMBOLS``. A pulse that finds any
factor slot pending sets ``STATUS.overrun``. A pulse during a reset is lost
(specification, section Reset).

Where requests meet
-------------------

========================================= ==================================================================
case                                      outcome
========================================= ==================================================================
anchor after a delta of the same          the anchor's header waits at the ingress until that update's
sub-band                                  write-back ends; the update uses the old inverse
delta after an anchor of the same         the update uses the anchored inverse
sub-band
delta for a sub-band with an update       the delta is queued and starts after the update in flight has
queued or in flight                       written back; its output follows that update's output
delta for an unanchored sub-band          dropped, counted in ``DROPPED_DELTAS``, no output
two sub-bands of one bank                 updated one after the other in link order; the second waits for
(s, s + 13)                               the first's write-back
anchor for the bank in phase E            written after phase E ends; order against other packets as above
delta whose factor slot is pending        the header waits until the slot is free; ``in_ready`` falls within
                                          three words after the header
last word of a delta                      taken only when the engine can start the update within 60 cycles
configuration read and an update packet   a read response never splits an update packet; between packets
                                          the order of responses and updates is free; responses keep the
                                          order of their reads
strobe with slots pending                 the half flips, ``STATUS.overrun`` is set, no factor is lost
reset against a transfer                  see the specification's section Reset: a word moved before the
                                          reset reaches the logic is lost with the packet it belongs to
MBIST start against traffic               the start waits until the engine is idle; all anchored bits clear
traffic during MBIST                      configuration packets are taken; from the cycle after the start
                                          write is taken, also while the run waits to start, an anchor or
                                          delta header waits at the ingress until MBIST is done, and
                                          everything behind it waits
weights macro, ingress against loader     the loader wins; the ingress holds its word for a cycle
========================================= ==================================================================

Outputs are produced in the order in which the deltas were accepted.
