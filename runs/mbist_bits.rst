MBIST_FAIL bit of each macro
============================

The specification gives each of the 20 macros its own bit of ``MBIST_FAIL``:
I0 to I12 in bits 0 to 12, D0 to D5 in bits 13 to 18 and W in bit 19. Until
this run the bench tied only W, I7 and D2 to their bits. Its other MBIST runs
fault all 19 wide macros together, so a swap of any two bits other than those
three, or a bit that also reports a neighbour, passed every run.

Method
------

The macro models in ``tb/models/`` stick one data bit at 1 in the instances
that a fault list names by path suffix. The list can now change during a run.
The program names the 20 instances once, and a fault set step then selects the
faulty ones, which the models take before the next MBIST start. The expected
``MBIST_FAIL`` word comes from the model, which holds the specification's map
from macro name to bit. The generator holds the map from macro name to
instance.

The ``mbist_fault_one`` run keeps its first MBIST run, with I7 and D2 faulted
by ``+ram_fault``, and then runs MBIST eleven more times. Runs 2 to 11 fault,
for b = 0 to 4, the macros whose bit number has bit b set and then the rest.
Run 12 has no faults. After each run the bench reads ``MBIST_FAIL`` and
``STATUS`` and compares all 32 bits with the model. It also checks that at
least 5,120 cycles passed between the start and the poll that saw
``mbist_done``, so that no poll can take the previous run's done for its own.
Every macro carries a fault in five of runs 2 to 11, and for any two macros
there is a run that faults the first and not the second. A bit that reports
the wrong macro, also reports another one, or never rises therefore reads
wrong at least once. The bench still holds its 12 runs, and
``mbist_fault_one`` takes about 0.6 s in Verilator instead of 0.06 s.

Macros and runs
---------------

=====  ==========================================================  ==========  ===  ==================
macro  instance (under ``dut``)                                    bank        bit  runs with a fault
=====  ==========================================================  ==========  ===  ==================
I0     ``u_inv_store.g_bank[0].u_collar.g_wide.u_sram.u_macro``    inverse 0     0  3, 5, 7, 9, 11
I1     ``u_inv_store.g_bank[1].u_collar.g_wide.u_sram.u_macro``    inverse 1     1  2, 5, 7, 9, 11
I2     ``u_inv_store.g_bank[2].u_collar.g_wide.u_sram.u_macro``    inverse 2     2  3, 4, 7, 9, 11
I3     ``u_inv_store.g_bank[3].u_collar.g_wide.u_sram.u_macro``    inverse 3     3  2, 4, 7, 9, 11
I4     ``u_inv_store.g_bank[4].u_collar.g_wide.u_sram.u_macro``    inverse 4     4  3, 5, 6, 9, 11
I5     ``u_inv_store.g_bank[5].u_collar.g_wide.u_sram.u_macro``    inverse 5     5  2, 5, 6, 9, 11
I6     ``u_inv_store.g_bank[6].u_collar.g_wide.u_sram.u_macro``    inverse 6     6  3, 4, 6, 9, 11
I7     ``u_inv_store.g_bank[7].u_collar.g_wide.u_sram.u_macro``    inverse 7     7  1, 2, 4, 6, 9, 11
I8     ``u_inv_store.g_bank[8].u_collar.g_wide.u_sram.u_macro``    inverse 8     8  3, 5, 7, 8, 11
I9     ``u_inv_store.g_bank[9].u_collar.g_wide.u_sram.u_macro``    inverse 9     9  2, 5, 7, 8, 11
I10    ``u_inv_store.g_bank[10].u_collar.g_wide.u_sram.u_macro``   inverse 10   10  3, 4, 7, 8, 11
I11    ``u_inv_store.g_bank[11].u_collar.g_wide.u_sram.u_macro``   inverse 11   11  2, 4, 7, 8, 11
I12    ``u_inv_store.g_bank[12].u_collar.g_wide.u_sram.u_macro``   inverse 12   12  3, 5, 6, 8, 11
D0     ``u_delta_store.g_bank[0].u_collar.g_wide.u_sram.u_macro``  delta 0      13  2, 5, 6, 8, 11
D1     ``u_delta_store.g_bank[1].u_collar.g_wide.u_sram.u_macro``  delta 1      14  3, 4, 6, 8, 11
D2     ``u_delta_store.g_bank[2].u_collar.g_wide.u_sram.u_macro``  delta 2      15  1, 2, 4, 6, 8, 11
D3     ``u_delta_store.g_bank[3].u_collar.g_wide.u_sram.u_macro``  delta 3      16  3, 5, 7, 9, 10
D4     ``u_delta_store.g_bank[4].u_collar.g_wide.u_sram.u_macro``  delta 4      17  2, 5, 7, 9, 10
D5     ``u_delta_store.g_bank[5].u_collar.g_wide.u_sram.u_macro``  delta 5      18  3, 4, 7, 9, 10
W      ``u_delta_store.u_weight_collar.g_narrow.u_sram.u_macro``   weights      19  2, 4, 7, 9, 10
=====  ==========================================================  ==========  ===  ==================

Results
-------

The values below were read back from the RTL in Verilator, by a copy of the
bench in the build folder that also prints each read of registers 0x05 and
0x02. Every one equals the model's word, and the run ends with ``BENCH
PASS``. The team simulator gave the same
pass on the same vectors.

===  ========================  ===================  ====================  ========
run  faulted macros            ``MBIST_FAIL`` read  ``STATUS`` read       result
===  ========================  ===================  ====================  ========
1    I7, D2 (``+ram_fault``)   0x08080              0x0c (done, fail)     equal
2    bit 0 set, 10 macros      0xaaaaa              0x0c                  equal
3    bit 0 clear, 10 macros    0x55555              0x0c                  equal
4    bit 1 set, 10 macros      0xccccc              0x0c                  equal
5    bit 1 clear, 10 macros    0x33333              0x0c                  equal
6    bit 2 set, 8 macros       0x0f0f0              0x0c                  equal
7    bit 2 clear, 12 macros    0xf0f0f              0x0c                  equal
8    bit 3 set, 8 macros       0x0ff00              0x0c                  equal
9    bit 3 clear, 12 macros    0xf00ff              0x0c                  equal
10   bit 4 set, 4 macros       0xf0000              0x0c                  equal
11   bit 4 clear, 16 macros    0x0ffff              0x0c                  equal
12   none                      0x00000              0x04 (done)           equal
===  ========================  ===================  ====================  ========

The bench found no fault in the RTL, and ``rtl/`` is unchanged.

Bad inputs
----------

Two copies of the RTL were made in the build folder, each with one change
where the MBIST engine drives ``MBIST_FAIL`` (``assign mbist_fail =
bist_fail``):

* bits 3 and 4 swapped, so I3 and I4 report in each other's bit,
* bit 5 driven by the fail bits of I5 and I6 together.

The bench failed on both. On the swap, runs 2 to 7 read a wrong word:

.. code-block:: text

   ERROR mbist_fault_one cycle 10312: response 3 (address 05, tag 03): value 000aaab2 under mask ffffffff, expected 000aaaaa to 000aaaaa
   ERROR mbist_fault_one cycle 15461: response 5 (address 05, tag 05): value 0005554d under mask ffffffff, expected 00055555 to 00055555
   ...
   mbist_fault_one: 6 errors
   BENCH FAIL

On the shared bit, runs 3 and 4, in which I6 is faulted and I5 is not:

.. code-block:: text

   ERROR mbist_fault_one cycle 15461: response 5 (address 05, tag 05): value 00055575 under mask ffffffff, expected 00055555 to 00055555
   ERROR mbist_fault_one cycle 20610: response 7 (address 05, tag 07): value 000cccec under mask ffffffff, expected 000ccccc to 000ccccc
   BENCH FAIL

The team simulator failed the swap the same way, with the same six errors.
The swap is kept as ``tb/mbist_swap_check.py``, which applies it to a copy and
passes only if the bench fails on a ``MBIST_FAIL`` read.

======================================  ==============  ==============
bench on a bad copy                     before          after
======================================  ==============  ==============
bits of I3 and I4 swapped               12 runs pass    fails, 6 reads
bit 5 also reports I6                   12 runs pass    fails, 2 reads
======================================  ==============  ==============

Sign-off
--------

The bench and vectors are those of commit 6a7b895, with the RTL unchanged.

=================================  ==================  ====================
check                              figure              before
=================================  ==================  ====================
``bench``                          PASS, 15 of 15      PASS
``update_cycles``                  248                 248
``latency_cycles``                 296                 296
``sweep_cycles``                   22,602              22,602
``mbist_cycles``                   5,132               5,132
``coverage`` lines                 100% (1134/1134)    100%
``coverage`` branches              99.8% (470/471)     99.8%
``mutants`` all                    29 of 30            29 of 30
``mutants`` control                20 of 20            20 of 20
``gatesim``                        PASS, 24 of 24      PASS
=================================  ==================  ====================

The uncovered branch is the ``then`` arm at ``rtl/ctu_sequencer.sv`` line
213. The surviving mutant is the reset value of ``front_past_b`` in the
sequencer, which the bench's README already lists, because the formal checks
prove it equal to the RTL. Sign-off's bench check took 35 s, the Verilator
build included.

The models changed, so ``gatesim`` was run too, on the synthesized netlist and
on the final netlist then in the build folder. In both, every
``mbist_fault_one`` run placed its faults by path suffix in the flattened
netlist (83 fault messages, as in the RTL) and checked 33 of 33 responses.

Not checked
-----------

* Which physical bank each name stands for. The generator's table ties I7 to
  ``u_inv_store.g_bank[7]``, and no run shows that this bank holds
  sub-bands 7, 20 and so on, because the banks are alike to the link.
* The fault is one data bit stuck at 1. Address and control faults of a
  macro are not injected.
