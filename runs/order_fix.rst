Configuration write fix of release 4.1
======================================

In releases 1.0 to 4.0 a ``CONTROL`` clear right behind reads can erase the
count of a malformed packet that follows it on the link. The configuration
registers take an access only while their response register is empty
(``cfg_ready = !resp_valid``), and that holds back a write as well, although
a write makes no response. With two reads right ahead, the second read's
response is still in the register when the clear arrives, so the clear waits
in ``cfg_wr_valid``. The ingress meanwhile loads the next header and counts
a malformed one at once, since only anchor and delta headers wait behind a
pending write. The clear then lands a cycle or more later and clears that
count. Release 4.1 takes a write whenever one waits
(``cfg_ready = cfg_wr_valid || !resp_valid``, ``order/rtl.patch``), so a
write at the head of the configuration path is taken in the next cycle and
the ingress cannot count a later packet first. Reads still wait for the
response register. ``DROPPED_DELTAS`` was never affected, because a delta
header waits while a configuration write is pending.

The bench steps
---------------

``order/tb.patch`` adds four steps at the end of the ``registers`` run, so
the bench keeps its 12 runs. Each waits for every output, optionally holds
``out_ready`` low for 40 cycles, sends two or three reads of ``ID``, a
``CONTROL`` write with ``clear``, a one-word packet of type 0x00 and, 30
cycles later, a read of ``BAD_PACKETS``, which the model expects to be 1.
The run grows from 104 to 118 responses and from about 7,500 to 9,700
cycles.

``make order-bench-frozen`` runs sign-off's bench with these steps on
release 3.0's RTL and requires the ``registers`` run alone to fail, with all
four reads of ``BAD_PACKETS`` returning 0:

.. code-block:: text

   ERROR registers cycle 3463: response 106 (address 03, tag 66): value 00000000 under mask ffffffff, expected 00000001 to 00000001
   ERROR registers cycle 3525: response 109 (address 03, tag 69): value 00000000 under mask ffffffff, expected 00000001 to 00000001
   ERROR registers cycle 3584: response 113 (address 03, tag 6d): value 00000000 under mask ffffffff, expected 00000001 to 00000001
   ERROR registers cycle 3650: response 117 (address 03, tag 71): value 00000000 under mask ffffffff, expected 00000001 to 00000001
   PASS order-bench-frozen: on the 3.0 RTL all 4 clears behind reads lose the count, as they must

The steps are two reads with the output free, two reads with it held, three
reads free and three reads held, in that order. On the fixed RTL the bench
passes every run with release 3.0's figures (update 248 cycles, latency 296,
sweep 22,602, MBIST 5,132). A debug build of the bench on release 3.0's RTL,
with the configuration registers' flags printed each cycle, showed the
sequence of the first step: the clear waits in ``cfg_wr_valid`` for two
cycles behind the second response, and ``bad_packet`` and ``clear_status``
are high in the same cycle, where the clear wins.

.. code-block:: text

   DBG 48 wr=1 rd=0 resp=1 ready=0 bad=0 clear=0 count=0 resp_ready=0
   DBG 49 wr=1 rd=0 resp=1 ready=0 bad=0 clear=0 count=0 resp_ready=1
   DBG 50 wr=1 rd=0 resp=0 ready=1 bad=1 clear=1 count=0 resp_ready=0

With the output held, the clear waits in ``cfg_wr_valid`` for the whole
hold, the count rises to 1 two cycles after the malformed header and the
clear takes it back when the output is released.
