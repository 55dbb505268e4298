STATUS fix of release 2.1
=========================

Reading the configuration registers against MBIST starts, updates and resets
showed two serious faults of ``STATUS`` and a minor one in the RTL of release
1.1, which release 2.0's grade shares (review findings R26 to R28). Release
2.1 fixes them in both parts without a new layout. The frozen ``rtl/`` and
``tb/`` stay as released, and the change is ``status/rtl.patch`` with the
bench steps ``status/tb.patch``, which ``make status-sources`` applies after
release 1.1's patches and the grade's bench steps to one copy in
``build/status/src/``. The run records ``ctu_status`` and ``ctu_1g1_status``
give the two layouts.

The faults
----------

============ ============================================================== ========
finding      fault in releases 1.0 to 2.0                                   severity
============ ============================================================== ========
R26          ``mbist_busy`` and ``mbist_done`` change only when the MBIST   serious
             controller starts, and the start waits for an idle engine, so
             after a start write ``STATUS`` shows the previous run as done
             and passing
R27          ``engine_busy`` is the sequencer's ``entry_valid[0]``, which   serious
             rises 4 cycles after a delta's last word
R28          the strobe flop has no reset, so a strobe sampled at edge L+3  minor
             of a reset is counted after it
============ ============================================================== ========

The failing runs
----------------

The new steps go into existing runs, so the bench keeps its 12 runs and its
figures (update 248 cycles, latency 296, sweep 22,602, MBIST 5,132). The model
now predicts every bit of ``STATUS`` and ``MBIST_FAIL`` at every read. Only
``overrun`` after a strobe that may or may not find a slot pending, and
``MBIST_CYCLES`` while a run may be counting, stay masked. Where a bit depends
on timing that the packet-level model cannot see, the program reads it only
while the state is certain, and the generator stops on a read that it cannot
predict.

* ``registers``: a ``STATUS`` read 1 to 8 cycles after a delta's last word,
  once each, then reads after dropped deltas.
* ``mbist_fault_one``: reads of ``STATUS`` and ``MBIST_FAIL`` behind a start
  write with the engine idle (1, 2 and 3 cycles after the write, where the run
  starts), with an update in flight (20 reads of each) and with the output
  held for 3,000 cycles. Each run then finds a macro that the one before it
  did not.
* ``mbist_fault_all``: reads early in the second run and after its first
  group, in place of one read at 300 cycles.
* ``reset``: a strobe at each edge from S to L+4 of a 2-cycle reset, of which
  only the one at L+4 may count.

``make status-bench-frozen`` runs sign-off's bench with these steps on release
1.1's RTL and requires it to fail. It fails in three runs, first at:

.. code-block:: text

   registers: response 48 (STATUS): value 00000000, expected 00000010
   mbist_fault_one: response 34 (STATUS): value 00000004, expected 00000002
   reset: response 192 (SYMBOLS): value 00000001, expected 00000000

With the error limit raised in a scratch copy, the 1.1 RTL failed 27 reads
in ``mbist_fault_one`` (3 with the engine idle, 20 with an update in flight, 4
under the held output), 1 in ``registers`` and 2 in ``reset``. With one of the
three fixes taken back at a time, only the matching run failed.

The RTL change
--------------

.. code-block:: text

   +  assign mbist_pending      = mbist_request || mbist_waiting;
   +  assign status_mbist_busy  = mbist_busy || mbist_pending;
   +  assign status_mbist_done  = mbist_done && !mbist_pending;
   +  assign status_engine_busy = engine_busy || delta_queueing;

   +  assign delta_queueing = push_pending || work_push;
   +  assign mbist_waiting = bist_wait || mbist_start;
   -    strobe     <= sym_strobe;
   +    strobe     <= sym_strobe && rst_n;

No flop is added, so the scan chains, the hand-off's chain tables and the
equivalence of the registers stay as they were. ``mbist_busy`` and
``mbist_done`` in ``STATUS`` now cover a run from the cycle after its start
write is taken; the controller's own flops are unchanged and still clear
``MBIST_FAIL`` and ``MBIST_CYCLES`` when the run starts. ``engine_busy`` covers
an accepted delta from its last word on; ``push_pending`` is set only by a
delta whose sub-band is anchored, so dropped deltas stay out. The strobe is
gated by the core reset, which in ``test_mode`` is ``rst_n`` itself.

Sign-off's bench with the patched RTL passes at 1.0 GHz and at 909 ps. Line
coverage is 100% and branch coverage 99.8% (470 of 471). The mutant draw
kills 29 of 30, and 20 of 20 control mutants. The survivor is release 1.0's
(the reset value of ``front_past_b``, listed in the testbench notes). Two
drawn mutants fall on the new lines, ``mbist_busy`` held at 0 in the status
term and the strobe flop held at 0, and both are killed.

Of 21 mutants written by hand on the new lines, 20 are killed. The survivor
drops ``push_pending`` from ``delta_queueing``. A read behind a delta is
taken no earlier than the push, so only a read that waits in the
configuration registers from before the delta could see that term, and the
model cannot place such a read. The term is kept, because ``push_pending``
can outlast the cycle of the push while the loader holds the weights macro.
The testbench notes list it as not checked.

A later step kills it (``lp/errata_tb.patch``, run ``busy_reads``, ``make
errata-mutant``): a ``STATUS`` read held in the configuration registers by
output backpressure from before a delta is released 1 or 2 cycles after the
delta's last word, and the step gives its expected value itself. With the
mutant, the reads at 1 and 2 cycles return 0 where 0x10 is expected
(responses 26 and 29).

The bench also ran in the team simulator on the same sources (all 12 runs
pass on the fixed RTL, and the same three fail on the 1.1 RTL). There the
``reset_random`` run starts from unknown values instead of random ones,
because its random-start options exist only in sign-off's simulator.
