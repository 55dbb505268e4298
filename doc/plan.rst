Coastline-CTU specification
===========================

Coastline-CTU keeps the inverse of the regularized Gram matrix of each of
the 91 sub-bands of one 100 MHz, 30 kHz carrier current from one OFDM symbol
to the next. A full inverter outside the block sends each inverse as an
anchor at DMRS symbols. On every other symbol the channel estimator sends one
delta factor per sub-band, and the block applies a rank-2 Hermitian Woodbury
correction to the stored inverse and streams the updated inverse to the
MU-MIMO detector. The baseband SoC carries four of these blocks, one per
carrier.

The block is one flat level, ``ctu``, in ASAP7 at 1.0 GHz: about 50,000
standard cells and 20 SRAM macros, with full scan and memory BIST. This
document is the specification that the reference model, the RTL and the
testbench are written from. The ports, packets and registers are specified in
the interface specification (Coastline-CTU interface specification).

Function
--------

Let P be the stored 16x16 Hermitian inverse of a sub-band, U the 16x2 complex
delta factor and W the diagonal matrix of the two real weights. One update
computes:

.. code-block:: text

   V  = P U                 16x2
   S  = W^-1 + U^H V        2x2 Hermitian
   T  = S^-1                one real reciprocal, of det S
   Z  = V T                 16x2
   P' = P - Z V^H           upper triangle only

The delta packet carries the weights as their reciprocals, so the block needs
exactly one reciprocal per update.

Storage of P
~~~~~~~~~~~~

P is stored as 2x2 tiles of its upper triangle. Tile (a, b) with a <= b holds
P[2a+i][2b+j] for i, j in {0, 1}: four complex entries of 32 bits, one
128-bit word. A sub-band has 36 tiles, numbered row by row:

.. code-block:: text

   t(a, b) = 8a - a(a-1)/2 + (b - a)      t(0,0) = 0, t(0,7) = 7, t(1,1) = 8, ..., t(7,7) = 35

Within a word, entry e = 2i + j occupies bits [32e+31:32e], with the real
part (I) in the low 16 bits and the imaginary part (Q) in the high 16 bits.

For the arithmetic the full matrix is read from the stored tiles: for a <= b
the entry is the stored one, and for a > b it is the conjugate of the stored
transposed entry, P[2a+i][2b+j] = conj(P[2b+j][2a+i]) from tile (b, a). The
lower entry of a diagonal tile is used as stored.

Number formats
~~~~~~~~~~~~~~

Every quantity is an integer with a fixed scale. Complex values are pairs of
such integers.

========================  ========  =========  ======================================
quantity                  bits      scale      note
========================  ========  =========  ======================================
P, U, V, Z, T entries     16 + 16   2^-14      signed I and Q, range [-2, 2)
1/w0, 1/w1                16        2^-10      signed, range [-32, 32)
accumulators              40 + 40   2^-28      signed, no wrap for any input
S entries                 18 (+18)  2^-12      S00, S11 real, S01 complex
det S                     37        2^-24      signed
reciprocal mantissa q     16        see below  unsigned, bit 15 set
========================  ========  =========  ======================================

Two operations are used throughout. round(x, s) for s >= 1 is
floor((x + 2^(s-1)) / 2^s), an arithmetic right shift after adding half an
LSB (round half up). satN(x) clamps x to [-2^(N-1), 2^(N-1) - 1]. Real and
imaginary parts are rounded and saturated separately. A complex product
(a + jb)(c + jd) is (ac - bd) + j(ad + bc), exact in integers, and conj(c + jd)
is c - jd, exact, so the conjugate of -32768 is +32768; only the diagonal
fix-up negates in 16 bits.

Every sum below is exact in 40 bits: a product of two 16-bit entries is at
most 2^31 in magnitude, a sum of 16 such terms at most 2^35, and the weight
term at most 2^33. The order of the additions therefore does not change any
result, and the lanes may split a sum as they like.

The update, bit for bit
~~~~~~~~~~~~~~~~~~~~~~~

Phase A, for r in 0..15 and k in {0, 1}:

.. code-block:: text

   accV[r][k] = sum over j of P[r][j] * U[j][k]
   V[r][k]    = sat16(round(accV[r][k], 14))

Phase B, for the three unique entries of S:

.. code-block:: text

   accS[k][l] = sum over j of conj(U[j][k]) * V[j][l]          (k, l) in (0,0), (1,1), (0,1)
   S00 = sat18(round(Re accS[0][0] + (1/w0) * 2^18, 16))
   S11 = sat18(round(Re accS[1][1] + (1/w1) * 2^18, 16))
   S01 = sat18(round(accS[0][1], 16))                          real and imaginary parts

The imaginary parts of accS[0][0] and accS[1][1] are not used, and S10 is
taken as conj(S01).

Phase C, the solver:

.. code-block:: text

   D  = S00 * S11 - Re(S01)^2 - Im(S01)^2                      exact, 37 bits, scale 2^-24
   sg = 1 if D < 0 else 0
   a  = |D|, or 1 if D = 0
   n  = position of the leading one of a                       0 <= n <= 36
   m  = floor(a * 2^(15-n))                                    16 bits, 2^15 <= m < 2^16
   q  = floor((2^31 - 1) / m)                                  16 bits, 2^15 <= q < 2^16
   h  = n - 10
   f(x) = sat16(round(x, h))      if h >= 1
          sat16(x * 2^(-h))       if h <= 0
   s(x) = -x if sg = 1 else x
   T00 = f(s(S11) * q)
   T11 = f(s(S00) * q)
   T01 = f(s(-Re S01) * q) + j f(s(-Im S01) * q)
   T10 = conj(T01)                                             exact

This follows from 1/D ~ q * 2^(-16-n) at the integer scale, so that
T00 = S11 / D lands at scale 2^-14 after the shift h. A determinant of zero is
not an error: the reciprocal saturates and the update goes on.

Phase D, for r in 0..15 and k in {0, 1}:

.. code-block:: text

   accZ[r][k] = V[r][0] * T[0][k] + V[r][1] * T[1][k]
   Z[r][k]    = sat16(round(accZ[r][k], 14))

Phase E, for every entry (r, c) of every stored tile:

.. code-block:: text

   accP     = P[r][c] * 2^14 - Z[r][0] * conj(V[c][0]) - Z[r][1] * conj(V[c][1])
   P'[r][c] = sat16(round(accP, 14))

after which, in each diagonal tile (a, a), the lower entry is replaced by the
conjugate of the upper one, P'[2a+1][2a] = conj(P'[2a][2a+1]), and the
imaginary parts of P'[2a][2a] and P'[2a+1][2a+1] are cleared. The conjugate
negates in 16 bits without saturation, so an imaginary part of -32768 stays
-32768. The stored
inverse therefore stays Hermitian under rounding. P' replaces P in the store,
and the 36 tiles of P' are the update's output, in tile order t = 0 to 35.

The reference model in model/ computes exactly this, and the testbench checks
every output word against it.

Phases and cycle budget
-----------------------

The update runs on ``LANES`` complex multiply-accumulate lanes. Each lane does
one complex MAC per cycle: four 16x16 multipliers in two pipeline stages and
a 40-bit accumulator pair. ``LANES`` is a parameter of the RTL, 4 as planned,
and the architecture accepts 4 to 6 (three lanes need about 357 cycles an
update and miss the targets below).

With four lanes, phase A works through the eight row pairs of V. For row pair
a it reads the eight tiles of block row a of the full matrix, right of the
diagonal as stored and left of it from the upper triangle, transposed and
conjugated after the operand flop. Each lane owns one of the row pair's four
targets V[2a+r][k] and does two MACs a tile, so a tile takes two cycles.
Off-diagonal tiles are read twice, 64 reads in 128 cycles. With five or six
lanes the 32 targets are dealt to the lanes in order, at most two row pairs
are in flight, and the bank still supplies at most one tile a cycle.

===== ============================================== ============ ===============
phase work                                           complex MACs cycles (4 lanes)
===== ============================================== ============ ===============
A     V = P U, 64 tile reads                         512          128
B     S = W^-1 + U^H V, three unique entries         48           16
C     det, reciprocal and T in the solver                         12 or less
D     Z = V T                                        64           16
E     P' = P - Z V^H, read and write-back alternate  288          72
\     pipeline fill and drain between phases                      16 or less
\     total                                          912          260 or less
===== ============================================== ============ ===============

Phase B puts each of the three entries of S on one lane, with no sum across
lanes, so it takes 16 cycles. Phase E works in tile order, so the rows of Z
that phase D finishes first are used first. U of the next sub-band is loaded into the lanes during phase E,
which no longer needs U.

Throughput and latency targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ======================================================= =========
figure                    definition                                              limit
========================= ======================================================= =========
``update_cycles``         longest interval between the last output words of two    260
                          consecutive updates while the engine is never idle
                          and the output is never held
``latency_cycles``        longest time from the transfer of a delta's last word    340
                          to the transfer of the last word of its update packet,
                          with ``out_ready`` held high
``sweep_cycles``          from a symbol's first delta word to the last word of     35,700
                          its 91st update packet, deltas sent as fast as the
                          link takes them
``mbist_cycles``          from the transfer of the configuration write that        10,000
                          starts MBIST to ``STATUS.mbist_done``, with the
                          engine idle and ``out_ready`` held high
========================= ======================================================= =========

The latency bound holds for any arrival pattern because the ingress accepts
the last word of a delta only when the engine can start that update within 60
cycles, and holds ``in_ready`` low until then. Throughput is not lost, since
the engine is the bottleneck. 91 updates take about 91 x 260 = 23,660 cycles
of a symbol's 35,700.

Memories
--------

All 20 macros are the ASAP7 platform's fakeram views: 19 of
``fakeram_256x128`` and one ``fakeram7_256x32``. Each is single-ported with a
registered read (data one cycle after the access), and each sits behind a
memory BIST collar.

=========== ========================== ========================================================
store       macros                     organization
=========== ========================== ========================================================
inverse     13 x 256x128, I0 to I12    sub-band s in bank s mod 13, word (s div 13) x 36 + t;
                                       252 of 256 words used
delta       6 x 256x128, D0 to D5      half h in banks 3h to 3h+2; word g = 8s + w of the half
                                       (w the factor word) in bank 3h + g div 256 at g mod 256;
                                       728 of 768 words used a half
weights     1 x 256x32, W              word 128h + s holds {1/w1, 1/w0}, 1/w0 in bits [15:0]
=========== ========================== ========================================================

Sub-bands that arrive in index order lie in different inverse banks, so the
write-back of sub-band s does not meet the reads of sub-band s+1. Other orders
are held by the bank interlock of the sequencer. The weights macro is shared
by the ingress, which writes it, and the factor loader, which reads it. The
loader wins a conflict and the ingress holds its word for a cycle. The same
rule holds in the delta banks.

Inverse read path
~~~~~~~~~~~~~~~~~

The read from the inverse store into the lanes is one cycle: macro access, the
collar's test bypass mux, the 13-way bank select, and the lane operand flop.
Nothing else is in that cycle. Transposition, conjugation and sign selection
happen after the operand flop. The estimate at SS, with the 10% derate of the
typical-only macro view:

================================================ ======
part                                             ps
================================================ ======
macro clock to read data                         240
repeated wire from the farthest bank             200
13-way bank select                               70
collar bypass mux                                20
operand flop setup                               25
setup uncertainty                                30
clock OCV                                        15
total                                            600
================================================ ======

That leaves about 400 ps against the 50 ps of setup slack that every macro
path must keep in ``func``, before the macro clock lead.

Units
-----

============================ =================================================================
module                       job
============================ =================================================================
``ctu``                      top: ports, reset synchronizer, units
``ctu_ingress``              skid buffer, packet parsing, anchors to the inverse store, deltas
                             to the delta store, configuration to ``ctu_config``, pending
                             slots, anchored bits, latency hold
``ctu_config``               registers and read responses
``ctu_sequencer``            phases, tile addresses, bank interlock, hazards, work queue
``ctu_factor_loader``        reads U and the weights of the next sub-band into the lanes
``ctu_lane_array``           ``LANES`` lanes, operand flops, V, Z, U and S register files
``ctu_mac_lane``             one complex MAC with a two-stage multiplier and 40-bit accumulators
``ctu_solver``               det S, the reciprocal, T
``ctu_reciprocal``           q = floor((2^31 - 1) / m), two quotient bits a cycle
``ctu_inv_store``            13 banks, bank select, write-back, anchor write port
``ctu_delta_store``          6 delta banks and the weights macro, two halves by symbol
``ctu_out_stream``           output register, packet framing, FIFO for backpressure
``ctu_mbist``                March C- controller, collar select, two test groups
``ctu_mem_collar``           one per macro: BIST mux, registered broadcast, compare, bypass
``ctu_sram_256x128``,        the only modules that name a macro
``ctu_sram_256x32``
``ctu_clock_gate``           the only module that names the x1 ICG cell, for the lane and
                             bypass gates
``ctu_macro_clock_gate``     release 3.0: the x8 ICG between ``clk`` and a macro's clock pin,
                             one in each collar
``ctu_reset_sync``           reset synchronizer, both edges
============================ =================================================================

Packet order
~~~~~~~~~~~~

Packets take effect in link order for each sub-band. An anchor that follows a
delta of the same sub-band is written after that update's write-back, and a
delta that follows an anchor uses the anchored inverse. The ingress holds
``in_ready`` low rather than reorder. An anchor is stored and produces no
output.

The sequencer keeps a work queue of accepted deltas. It stalls a delta whose
bank (sub-band mod 13) is still taking the previous update's write-back.
Anchor writes go to the inverse store in any cycle in which the engine does
not use that bank. Phase E uses its bank in every cycle, so an anchor for
that bank waits until phase E ends.

Each sub-band has an anchored bit. Reset and the start of MBIST clear them
all. The first word of an anchor clears its sub-band's bit before the first
tile is written, and the bit is set again only when exactly 36 tile words
have arrived with ``in_last`` on the last. A delta for a sub-band whose bit is
clear is dropped and counted. A reset in mid-update, or a malformed anchor,
therefore never leaves a half-written inverse in use.

Factor slots
~~~~~~~~~~~~

The delta store has 2 x 91 factor slots, one per half and sub-band. The
ingress writes the half selected by its own half bit, which reset clears and
each ``sym_strobe`` pulse flips. A slot's pending bit is set at the third edge
after its delta's last word moves, and cleared when the factor loader has read
it. The
ingress holds ``in_ready`` low while the slot that a delta header names is
still pending, so long backpressure and a doubled or missing strobe never
overwrite a factor that was not used. A strobe that finds any pending bit set
sets the sticky ``STATUS.overrun`` bit.

Clocks, resets and modes
------------------------

There is one clock, ``clk``. Setup uncertainty is 30 ps and hold uncertainty
8 ps in every mode. Timing is signed off at SS (0.63 V, 100 C) and FF, with
5% derates on cells and nets and 10% on the macros, whose Liberty is typical
only.

=============== =========== =============== ============= ================== ==========================================
mode            clk period  ``test_mode``   ``scan_en``   collar select      timed
=============== =========== =============== ============= ================== ==========================================
``func``        1.0 ns      0 (case)        0 (case)      functional (case)  every functional path, macro paths with
                                                                             50 ps of margin
``scan_shift``  10 ns       1 (case)        timed         free               shift, capture and the scan enable itself
``mbist``       1.0 ns      0 (case)        0 (case)      free               BIST and functional paths through the
                                                                             collars, and the select
=============== =========== =============== ============= ================== ==========================================

The collar select comes from one register in ``ctu_mbist``. Only the ``func``
constraints hold it by case analysis, so that its own switch is timed in
``mbist``. The controller keeps every macro idle for two cycles on each side
of a switch.

Reset
~~~~~

``rst_n`` is active low and asynchronous to ``clk``. ``ctu_reset_sync``
samples both of its edges through two flops without reset (``sync_meta``,
``sync_port``), so that every port changes on a clock edge, and a third flop
(``sync_core``) resets the rest of the logic one cycle later. From release 1.1
the port flops of ``in_ready`` and ``out_valid`` are held in reset while
either ``sync_port`` or ``sync_core`` is low, so the ports stay in reset for as
long as the logic behind them. Every other control flop has a synchronous
reset. Data registers that are always written before they are read have none.
In ``test_mode`` both reset outputs are taken from ``rst_n`` directly, so that
scan controls them.

A reset clears every control register: anchored bits, pending bits, work
queue, half bit, counters, sticky bits, MBIST state and results, and any
packet in progress at either port. Macro contents are kept but no longer
trusted, since every anchored bit is clear.

Number the rising edges of ``clk`` that sample ``rst_n`` low from S, the
first, to L, the last. The port flops clear at edge S+2 and hold ``in_ready``
and ``out_valid`` low through edge L+3. The rest of the logic is reset at
edges S+3 to L+3, and every flop runs normally from edge L+4.
``in_ready`` rises at edge L+4. A transfer at edge S+1 or earlier is
taken by logic that is not yet in reset, and is lost with that logic's state.
The first word offered after ``in_ready`` rises is taken.

``sym_strobe`` is sampled by a flop without reset, so that the strobe reaches
the half bit and ``SYMBOLS`` one cycle after the port. From release 2.1 the
flop samples ``sym_strobe`` gated by the core reset, so a strobe sampled at
any edge up to L+3 is lost and one at edge L+4 is the first to count. The
logic behind the port is in reset until then, and a strobe that it cannot see
must not flip the half or count once the reset ends. Releases 1.0 to 2.0
count a strobe sampled at edge L+3: it flips the half and adds one to
``SYMBOLS`` after the reset. The integration notes list this with the other
errata.

``rst_n`` must stay low for at least 2 cycles of ``clk``, with ``clk``
running. One edge that samples it cleanly gives a whole reset, and two cycles
make sure of one whatever the phase. A shorter pulse is either missed or
taken whole, because every reset output follows the single sampled value in
``sync_port``.

Release 1.0 differs in one point, and its layout keeps it. Its port flops are
reset from ``sync_port`` alone, at edges S+2 to L+2. A pulse that only one
edge samples then releases the ports at edge S+3, where the core is reset, so
the output port can offer a word that waited before the reset. For release
1.0, ``rst_n`` must stay low for at least 4 cycles of ``clk``, which covers
the two synchronizer stages, the port flops and the core reset flop.
``in_ready`` and ``out_valid`` fall at the third rising edge after ``rst_n``
falls at the latest, and ``in_ready`` rises at the fourth edge after ``rst_n``
rises, never earlier.

Clock gating
~~~~~~~~~~~~

Clock gates are the kit's ICG behind ``ctu_clock_gate``, with ``test_mode`` on
the test enable, so scan shift clocks every flop.

Release 3.0's macro clock gates are the one exception. Their test enable is
tied low, so a macro's clock follows its enable in every mode, ``test_mode``
included, where the collar's bypass register stands in for the macro (section
Release 3.0: macro clock gating). The formal model of the ICG keeps every gate
open, because the formal flow takes one clock, so the inverse store proof does
not see the macro gating. The bench's clock-edge check covers it.

Test
----

Scan
~~~~

Full scan with 32 chains of at most 500 flops, balanced and stitched in
placement order after the first global placement. Flops are swapped for the
kit's scan flops (SDFH) after the floorplan. These have only QN, so a chain
may invert between flops. The two reset synchronizer flops are left out of
scan. The scan ports stand in the RTL, with ``scan_out`` tied low until
stitching. The collar's read bypass passes the macro's registered write data
to its read side in ``test_mode``, so the logic behind a macro is testable.

Memory BIST
~~~~~~~~~~~

MBIST runs March C- on every macro from a configuration write:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

That is 10 operations a word, one a cycle, 2,560 cycles a macro. A 0 is an
all-zeros word and a 1 all ones. Two groups of ten macros run one after the
other, so at most half the macros are active at once:

======= ==============================================================
group   macros
======= ==============================================================
A       D0, D2, I1, I3, I5 (north row); D4, W, I8, I10, I12 (south row)
B       D1, I0, I2, I4, I6 (north row); D3, D5, I7, I9, I11 (south row)
======= ==============================================================

The groups alternate along each macro row, so each facing pair has one macro
in each group and no half of the block draws all its current at once. The
whole test takes about 5,200 cycles against the 10,000 allowed. The
controller's broadcast is registered again in each collar, and each collar
keeps its own fail bit, readable by configuration packet with busy and done.
Macro index i in ``MBIST_FAIL`` is I0 to I12 for 0 to 12, D0 to D5 for 13 to
18 and W for 19.

A MBIST start waits until the engine is idle and the work queue empty, then
clears every anchored bit, since March C- overwrites the inverses. While MBIST
runs, the ingress takes configuration packets but holds an anchor or delta
header until MBIST is done.

Floorplan
---------

.. code-block:: text

   north  +-----------------------------------------------------------------+
          | D0  D1 | D2  I0 | I1  I2 | I3  I4 | I5  I6 |     (R0, MY pairs) |
   west   |  ingress  config  loader | MAC lanes, solver | output           | east
   in_*   |  mbist   sequencer       | bank select       | stream           | out_*
          | D3  D4 | D5  W  | I7  I8 | pins | I9  I10 | I11 I12 (MX, R180) |
   south  +-----------------------------------------------------------------+
                                     clk rst_n sym test scan

The core is a 4:3 rectangle whose area is (macro area + cell area after the
scan swap, with taps) / 0.52. The macros stand upright in a north row and a
south row, flush with the core edge, in five facing pairs a row around pin
channels of about 18 um, where the collars sit. North macros are placed R0
and MY and south macros MX and R180, so that the read data pins, in the lower
37 um of a macro as drawn, face the middle band. The delta store and the
weights lie west near the ingress and loader, the inverse banks centre and
east around the lanes, and the output streamer by the east edge. The south
row leaves a gap near its middle for the south pins, and the clock root sits
above it.

Signals route on M1 to M7. The SoC reserves 32 of every 96 M7 tracks, that is
2.048 um of every 6.144 um counted from the die's west edge, over the whole
die, for its antenna-stream buses. These carry routing blockages, and the
grid's via stacks avoid them. The power grid is M1 and M2 rails, M5 and M6
straps, and M8 and M9 straps with the supply pins on M9. The M6 straps lie
over the rows only, so that wires crossing a macro row keep all of M6.
Macros join the grid through M5 over their M4 supply pins. Each collar is
held in its macro's pin channel, and 12 um into the middle band, during
global placement. For static IR drop each 256x128 macro
counts 5 mW and the 256x32 1.5 mW while accessed, and the drop is at most 3%
on each rail.

RTL freeze
----------

The RTL is frozen as of commit ``15833d1``, with ``LANES`` = 4. The outline
was fixed from 52% utilization of that netlist after the scan swap, with its
taps: the die is 308.934 x 232.200 um and the core 306.774 x 230.040 um.
Later changes of the RTL need a reason from a report, a review or a failing
test, and change no port.

Release 1.1 changes the RTL in one line of ``ctu_reset_sync``, for review
finding R20 and the failing ``reset`` run of its bench. The change stands as
a patch in ``eco/`` on the frozen RTL and was made on the routed layout of
release 1.0 by a functional ECO, so no port, pin or placed cell moved.

The 1.1 GHz grade (section The 1.1 GHz grade) takes release 1.1's RTL
unchanged and lays it out again at 909 ps on release 1.0's outline.

The 1.1 GHz grade
-----------------

The grade is a second part of the block for the same slot in the SoC. It
keeps release 1.1's RTL, ports, pins and pin order, outline, macro places,
modes, scan and MBIST, and clocks ``func`` and ``mbist`` at 909 ps with the
same uncertainty and derates. Scan shift stays at 100 MHz. The link budgets
stay in picoseconds, because the neighbours' delays do not shrink with the
clock: 400 ps on the west edge and on the south inputs, 500 ps on the east
edge and on ``scan_out``. The cycle budgets are those of section Throughput
and latency targets, in cycles.

Timing plan
~~~~~~~~~~~

Every path class of release 1.1 loses 91 ps at 909 ps. The table gives each
class's worst setup slack in release 1.1 at 1.0 GHz (run records
``ctu_signoff`` and ``ctu_paths``), what it would read at 909 ps unchanged,
the change that gives it margin, and the grade's figure at sign-off (run
record ``ctu_1g1``, SS for setup, FF for hold).

=============================  ==========  ==========  =============================================  ==========
path class                     1.1 at 1.0  unchanged   change for the grade                           grade
=============================  ==========  ==========  =============================================  ==========
``out_ready`` into the output  36.1 ps     -55 ps      synthesis and repair at 909 ps: every cell     54.5 ps
register                                               behind the port buffer SLVT but one hold
                                                       buffer, 225 ps from the pin to D against 315
lane product and accumulate    71.0 ps     -20 ps      synthesis at 909 ps, no RTL change             53.7 ps
solver, first product from     over 75.7   over -15    synthesis at 909 ps, no RTL change             43.0 ps
the lanes' S registers         ps          ps
reciprocal remainder           75.7 ps     -15 ps      synthesis at 909 ps, two radix-4 steps a       61.5 ps
                                                       cycle as before
into the macros                109.3 ps    18 ps       macro clock lead cut from 100 to 50 ps         109.9 ps
out of the macros              353.8 ps    263 ps      the same 50 ps, taken from this side           126.0 ps
memory collars                 109.3 ps    18 ps       as into the macros                             108.2 ps
hold, every mode               14.9 ps     14.9 ps     the same 15 ps repair margin                   12.4 ps
=============================  ==========  ==========  =============================================  ==========

Synthesis closes the lanes and the solver at the new clock without a
pipeline change. At 1.0 GHz it stopped where the paths met 1.0 ns. At 909 ps
it maps them with shallower logic, for 57,442 cells instead of 54,783 (5%
more): the 100 worst paths of the lanes have 10 to 29 stages and 688 ps of
cell delay, against 25 to 31 and 749 ps in release 1.1, and those of the
solver 13 to 24 and 685 ps, against 22 to 31 and 761 ps, with less SLVT
(run records ``ctu_paths`` and ``ctu_1g1_paths``).
The placed design of the grade meets 909 ps with 14.4 ps to spare before the
clock tree, with scan flops, clock gates, derates and uncertainty in. The
solver's first product, from ``s00`` and ``s01`` of the lane array into
``sum1``, now limits setup, and it did not appear among release 1.1's worst
paths.

The ``out_ready`` path needed no change beyond the repair at the new clock.
Valid/ready forbids registering it (review finding R6), and its budget of
500 ps belongs to the SoC. A later clock on ``out_word`` was not needed, so
the output register keeps the clock of its neighbours.

The macro clock lead of 100 ps at SS was set for the read paths out of the
macros, which kept 354 ps at 1.0 GHz. Cut to 50 ps (47.8 ps at SS and 25.9
ps at FF, one delay buffer instead of five), it gives the paths into the
macros the 50 ps that they lose, and the read paths keep 126 ps. A later
macro clock makes hold into the macros shorter, and review finding R12 chose
the 100 ps lead to spare hold buffers there. At 50 ps the hold repair closes
it: hold into the macros at FF keeps 27.9 ps, at the write enable of D1, and
the grade's layout holds 3,145 hold buffers against release 1.0's 3,875.

No register is added, so no pipeline stage changes a phase or a slot. Phase
E keeps its write-back 9 cycles behind the read (``wb_pipe``), the
reciprocal keeps its 4 cycles, and the update takes 248 cycles, the latency
296, the sweep 22,602 and MBIST 5,132, as in release 1.1. The cycle table of
section Phases and cycle budget holds as it stands. In time, an update takes
225 ns and the latency is 269 ns. No collar gains a register, so the 32
chains keep their 12,327 flops, 385 or 386 a chain.

Sources
~~~~~~~

Releases 1.0 and 1.1 must still build from main to the same final DEFs, so
the grade changes no file of ``rtl/`` or ``tb/``. Its sources are a copy with
release 1.1's patches and the grade's own bench steps applied, as release
1.1's are (``grade/``). A later change of the grade's RTL would be a patch
on that copy. A parameter with the released netlist as its default would
serve too, but the bench instantiates the block without parameters, so the
grade would need a define in its design description to set it.

Release 3.0: macro clock gating
-------------------------------

Release 3.0 is a low-power revision of the 1.0 GHz part for the same slot.
It is release 2.1's RTL with a clock gate in each memory collar between
``clk`` and the macro's clock pin, enabled by the collar's ``macro_ce`` (the
functional ``ce``, or ``test_ce`` while ``bist_sel`` is set), so a macro's
clock pin sees an edge only in the cycles where the macro is accessed. Ports,
pins, pin order, outline, macro places and orientations, modes, scan, MBIST
groups, the limits of the 1.0 GHz part and every cycle figure stay as in
release 2.1. The patch is ``lp/rtl.patch``, the run record ``ctu_lp``.

Gate
~~~~

The macro's clock pin loads 25 fF, which the x1 gate of ``ctu_clock_gate``
drives with about 220 ps of slew at TT, against the clock-pin slew limit of
60 ps. ``ctu_macro_clock_gate`` is the kit's ``ICGx8DC_ASAP7_75t_SL`` instead.
Of the x8 gates, its SLVT flavour has the shortest delay and the smallest
enable setup (76 ps at SS against 114 ps for RVT, at 40 ps of clock slew),
which the enable path needs. Each gate is placed in the first free row beside
its macro's clock pin, 3.4 to 5.0 um away, so the gated net is a few microns
long. Measured on the signed-off layout (``make lp-gate-timing``):

======  ==============  =========================
corner  gate delay      slew at the macro's pin
======  ==============  =========================
SS      30.2 to 31.5    28.3 to 29.5 ps
TT      21.9 to 22.9    19.6 to 20.7 ps
FF      17.0 to 17.9    14.9 to 16.1 ps
======  ==============  =========================

Clock tree and enable timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro tree ends at the 20 gates' clock pins, and the macro lead is still
measured at the macro clock pins, so the register tree absorbs the gate's
delay. The gate's clock pin sees the edge earlier than the macro's by the
gate's delay, and the gate's enable setup is larger than the macro's 55 ps,
so the enable is required earlier than the macro's ``ce_in``. With the RVT
gate and release 1.0's lead of 100 ps, the enables missed ``mbist`` by 101 ps
at the clock tree, on paths from the ``bist_sel`` register across the die.
The SLVT gate gains about 58 ps there. The lead is cut to 50 ps, as in the
1.1 GHz grade, which gives every macro input path 50 ps more and takes it
from the read paths, which kept 354 ps in release 2.1. Each enable is a macro
input path and keeps the 50 ps margin in ``func``; ``check-macro-paths``
times the enable pins too.

====================================  =============  =============
worst setup slack at SS               release 2.1    release 3.0
====================================  =============  =============
``ce_in`` of the macros, ``func``     223.0 ps       --
``ce_in`` of the macros, ``mbist``    95.8 ps        --
gate enables, ``func``                --             189.1 ps
gate enables, ``mbist``               --             151.8 ps
every macro input, ``func``           109.3 ps       129.2 ps
every macro input, ``mbist``          84.2 ps        97.4 ps
every macro output, ``func``          353.8 ps       264.1 ps
====================================  =============  =============

Release 2.1's figures come from its sign-off run (``ctu_status``), release
3.0's from its own (``ctu_lp``), both timed again by ``check-macro-paths``.
Release 2.1's ``ce_in`` paths come from the factor loader's read registers
and the inverse store's bank selects through 3 to 7 cells in ``func``, and
from ``bist_sel`` through its fan-out tree in ``mbist``. Hold at the enables
is easy, since the gate's clock is early, and hold into the macros at FF is
repaired with the gate in the clock path.

Power
~~~~~

The kit's Liberty views of both macros charge 1.345 pJ on each edge of the
clock pin, with no ``when`` condition, so an ungated macro draws 2.69 mW at
1.0 GHz whether or not it is accessed. Sign-off counts power over the
workload's busy window, 3,504 to 71,376 ns (67,872 cycles). In that window
the workload's 273 updates enable each inverse bank in 2,856 cycles (4.21%),
since an update reads and writes back 136 words of its sub-band's bank. The
delta banks are enabled in 432 to 1,024 cycles (0.64% to 1.51%) and the
weights in 546 (0.80%). ``make lp-ce-duty`` counts them again on release
2.1's RTL, and sign-off's activity of release 2.1's routed netlist gives the
same counts. With the gates, a macro's clock energy is 2.69 pJ for each of
its enabled cycles, and everything else is taken from release 2.1:

========================================  ============  ==============
group                                     release 2.1   release 3.0,
                                          (mW)          derived (mW)
========================================  ============  ==============
macro clock pins                          53.80         1.67
fixed figure per macro that sign-off      96.50         96.50
adds (5 mW a 256x128, 1.5 mW the 256x32)
other macro pins, macro leakage           2.81          2.81
macros in all                             153.11        100.98
sequential                                10.32         10.32
combinational                             10.30         10.30
clock, with the 20 gates in 3.0           4.47          4.52
total                                     178.21        126.12
========================================  ============  ==============

The saving is 52.1 mW, and the 20 gates draw 0.05 mW. Sign-off's power
goal of release 3.0 is the derived 126.1 mW plus 3%, 129.9 mW. The saving
rests on the kit's macro views, which charge their clock energy on an idle
edge as on an access. A compiler SRAM draws much less on an edge where it is
not enabled, so on real macros the saving would be smaller. What holds for
any macro is the switching of the gated clock nets and of the tree that fed
the macro pins, a few tenths of a milliwatt.

Layout
~~~~~~

Release 3.0 is laid out from its RTL with release 1.0's stages and core,
pins and macro places, at 1.0 GHz, with spare groups as in the grade
(``SPARE_GROUPS`` 11x4 6, 504 spares), and signed off by
``signoff/ctu_lp.toml``, whose ``[frozen]`` table keeps ports, pins, pin order
and outline against release 1.0's final DEF.

Release 3.1: the 1.1 GHz grade with gated macro clocks
------------------------------------------------------

Release 3.1 is the 1.1 GHz grade's low-power revision for the same slot. It
is release 3.0's RTL, from the same patched sources, laid out again at 909 ps
with the grade's synthesis, 50 ps macro clock lead and spare groups, on
release 1.0's outline, pins and macro places and orientations. Its limits are
the grade's, and every cycle figure, mode, scan and MBIST rule stays as in
release 3.0. The design description ``lp/design_1g1_lp.json`` names release
3.0's files with the clock at 0.909 ns, and the layout runs into a build
folder of its own, since the grade's variables alone would lay out release
1.1's RTL, which has no gates.

The reason is the grade's power grid. Releases 2.0 and 2.1 of the grade read
2.78% static drop on VDD with the SoC's straps every 46 um and 3.11% at
92 um, the pitch that the 1.0 GHz part allows, so the grade is a drop-in only
at the finer pitch. Most of the difference to the 1.0 GHz part is the macros'
idle clock edges, which the gates remove.

Power
~~~~~

The derivation is release 3.0's, redone from the grade's own sign-off of
release 2.1 (run ``ctu_1g1_status``, 195.71 mW) and the enable cycles of each
macro counted on the workload at 909 ps (``make grade-lp-ce-duty``). The
enabled cycles do not change with the clock: 2,856 for each inverse bank, 432
to 1,024 for the delta banks and 546 for the weights, in a busy window of
67,872 cycles. The bench's clock has a half period of 455 ps, since the
timescale rounds to 1 ps, so the window is 61,763 ns and sign-off's power of
the grade is at a 910 ps cycle, 0.1% below what 909 ps would give. At
1.345 pJ an edge the clock pins draw 2.956 mW a macro ungated.

========================================  ============  ==============
group                                     release 2.1   release 3.1,
                                          grade (mW)    derived (mW)
========================================  ============  ==============
macro clock pins                          59.12         1.83
fixed figure per macro that sign-off      106.15        106.15
adds (5.5 mW a 256x128, 1.65 mW the
256x32)
other macro pins, macro leakage           2.81          2.81
macros in all                             168.08        110.79
sequential                                11.29         11.29
combinational                             11.64         11.64
clock, with the 20 gates in 3.1           4.70          4.75
total                                     195.71        138.47
========================================  ============  ==============

The saving is 57.2 mW, and the 20 gates draw 0.05 mW. Sign-off's power goal
of release 3.1 is the derived 138.5 mW plus 3%, 142.6 mW. As for release 3.0,
the saving rests on the kit's macro views, which charge their clock energy on
an idle edge as on an access, and would be smaller on a compiler SRAM.

The static drop scales with the current drawn where the grid is weakest. In
proportion to the power, the grade's 2.78% at 46 um and 3.11% at 92 um become
about 1.97% and 2.20%. Release 3.0 read far less than that proportion: from
release 2.1's 2.53% to 1.10% on VDD at 46 um (0.43) for 178.2 to 125.5 mW
(0.70), since the drop is worst at the weights macro W and the macros lose
most of their power with their clocks. By release 3.0's ratio, 3.1 is
expected near 1.2% at 46 um and 1.4% at 92 um. Both pitches must stay within
3%.

Timing at 909 ps
~~~~~~~~~~~~~~~~

Release 3.0 at 1,000 ps keeps 189.1 ps at the gate enables in ``func``,
151.8 ps in ``mbist`` and 129.2 ps into the macros. Taking 91 ps off each
leaves about 98, 61 and 38 ps, and the macro inputs in ``mbist`` recompute to
about 6 ps. The specification's 50 ps holds for every macro input in
``func``, the gate enables among them, and ``mbist`` must meet the clock. The
macro paths are therefore timed at placement and after the clock tree, before
routing (``make grade-lp-stage-macro-paths``).

After the tree the macro inputs kept 19.6 ps in ``func``, on the broadcast of
the inverse store's write data and addresses to banks I7 and I8, through
chains of RVT inverters with 120 to 150 ps of slew. Repair stops at the
flow's 10 ps setup margin, so it never worked those paths. The tree and
global route stages of release 3.1 therefore repair with 70 ps of setup
uncertainty on the macro clock pins in ``func`` (``MACRO_REPAIR_UNCERTAINTY``),
the SDC's 30 ps and the 40 ps between the two margins, and clear it before
the hold repair and every report. With it the tree stage ends with 78.7 ps
into the macros. The macro lead stays at 50 ps. A further cut would give
each picosecond to the macro inputs and take about half of it from the hold
into the macros at FF, which kept 26.3 ps in release 3.0.

Layout
~~~~~~

Release 3.1 is signed off by ``signoff/ctu_1g1_lp.toml``, which includes the
grade's limits, with a ``[frozen]`` table on ports, pins, pin order and
outline against release 1.0's final DEF and the power goal above. The drop
at the 92 um feed is read by ``make grade-lp-ir-wide``, a step of
``make signoff``, which fails over 3% on either rail.

Release 4.0: the compact part
-----------------------------

Release 4.0 is the 1.0 GHz part for the SoC's revised floorplan, which gives
each of its four Coastline-CTU blocks a die of at most 64,561 um2, 90% of
release 1.0's 308.934 x 232.200 um (71,734.5 um2), still with a 4:3 core,
the input link on the west edge, the output link on the east edge and the
clock, reset, strobe, test and scan pins on the south edge. It takes release
3.0's RTL unchanged, the macro clock gates with it, and the 1.0 GHz limits,
and lays them out on a floorplan of its own. Ports and the order of the pins
along each edge stay release 1.0's, so that the SoC's buses keep their bit
order; the pin places, macro places, power grid and clock tree are new. It
is the first floorplan since release 1.0's, which every later part kept.

Outline
~~~~~~~

The slot, not the utilization, sets this outline. Release 1.0's core was
sized at RTL freeze for 52% utilization; at 52% this netlist would need a
306.3 x 230.0 um core, a die at 99% of release 1.0's. The compact part
takes the largest 4:3 core that fits the slot on the grids that the rows,
sites and upright macros need:

- 0.27 um rows, 0.054 um sites, 1.08 um from die to core on every side;
- the core's top on the 48 nm grid on which upright macros stand, so that
  the north row is flush with it, which holds for a row count of 4 modulo 8;
- 804 rows: a core of 289.44 x 217.08 um (exactly 4:3) and a die of
  291.60 x 219.24 um, 63,930.4 um2, 89.1% of release 1.0's die. The next
  row count on the grid, 812, gives a die of 65,194 um2, over the slot.

What stands in it:

==========================================  ==============
item                                        um2
==========================================  ==============
19 macros of 16.72 x 84.00 um (256x128)     26,684.9
1 macro of 8.36 x 42.00 um (256x32)         351.1
standard cells after the scan swap          9,338.5
taps and end caps                           262.2
core                                        62,831.6
==========================================  ==============

That is 58.3% of the core, counted as release 1.0 counts it (macros, cells
and taps over the core; release 1.0 had 52% at RTL freeze and 53.4% at
sign-off). Spares, port buffers, the clock tree and repair come on top, and
the run record gives the figure at sign-off. The project's floorplan check
takes this part's own figures: the die within the slot and the next core
over it, the utilization that the floorplan script states, and its channel
and opening widths. Release 1.0 and every part on its outline keep 52%.

Arrangement
~~~~~~~~~~~

The band between two upright macro rows is 217.08 - 2 x 84 = 49.08 um high,
79% of release 1.0's 62.04 um, and its area falls by 25%. A vertical cut
across it has about 3,060 horizontal tracks on M2, M4 and M6 (M6 net of the
straps) and 2,535 after the global router's reserves, of which 1,512 on M4
and M6, against 1,912 in release 1.0. Since the buses that cross the band
are those of release 1.0, the floorplan is chosen by the wires that cross
each vertical cut, counted from the macro places and the netlist's buses
before any placement (``make compact-crossings``): the read word of each
bank to its store's select, the write-back word to every inverse bank, the
anchor and factor words into the lanes, the delta writes, and the output
word to the east edge. The inverse bank select and the lanes stand where the
worst cut is least. An arrangement is taken only if its worst cut needs at
most 70% of the adjusted M4 and M6 tracks, about 1,060 wires. Release 1.0's
own floorplan needs 60.3% by this count.

Each candidate keeps release 1.0's facing pairs, its 18 um pin channels,
the delta banks and weights west of the inverse banks and both south row
ends flush with the core's sides, which leaves 28.6 um for the south pins.

=========  ==============================================  ===========  ================
candidate  arrangement                                     worst cut    taken
=========  ==============================================  ===========  ================
A          release 1.0's order, north row centred          76.2%        no: over the gate
B          opening west of the inverse banks, north row    67.7%        no: routed
           flush east: three aligned inverse columns                    worse than D
C          B with the north row centred                    76.2%        no: over the gate
D          release 1.0's order with the north row flush    67.7%        yes
           east: the two eastern inverse columns aligned,
           the opening just west of them
=========  ==============================================  ===========  ================

Where the columns of the two rows line up, four inverse banks share one pin
channel column, and their reads reach a select beside it without crossing
the band. In B and D the worst cut then carries five banks' reads (640
wires), the write-back, anchor and factor words, 1,024 wires in all; in A
and C, whose columns stand 8 um apart, seven banks' reads and the
write-back and output words, 1,152 wires. The plan's alternatives of turned
macros or three groups were not needed, since two candidates of two upright
rows pass. The north row of B and D has 16.2 um of free core at its west
end.

A trial placement and global route of each candidate, before the clock tree
(``make compact-trial-candidates``), showed no gcell edge short of physical
tracks on any of them. B's full layout closed timing, but its global route
ended with 297 edges over the adjusted capacity after repair; D's with 16.
The run record gives every count and trial. Moving the weights W out of the
south row would widen the pin opening by 26.4 um, but no row has room for
it with a pin channel (the north row has 16.2 um free), so the south pins
stand at about 0.29 um pitch in 20.6 um, and the west and east links at
0.31 um pitch over 41.1 um facing the band.

Grid, feed and reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is release 1.0's scheme fitted to the outline: M1 and M2
rails, M5 and M6 straps, M8 and M9 straps with the supply pins on M9, M6
straps only over the rows, and the M7 reservation of 32 of every 96 tracks
counted from the die's west edge. The SoC's straps cross the M9 pins along
the die's shorter, north to south dimension: sign-off feeds each pin at five
points 46 um apart about the die's middle (17.62 to 201.62 um), and ``make
compact-ir-wide`` at three points 92 um apart. Both must stay within 3% on
each rail.

Layout
~~~~~~

The flow is release 3.0's with its 50 ps macro clock lead, spare groups and
macro clock gates. Three settings are the compact part's own: the memory
BIST controller is held in a 12 um box in the middle of the band during
global placement, since its collar select drives all 20 collars; the
placement density is 0.55; and a scripted ECO on the routed layout gives
each output port buffer over the slew limit a BUFx4, since the port buffers
are kept from repair and some of the streamer's registers stand far from
their pins. Release 4.0 is signed off by
``signoff/ctu_compact.toml``, which includes the 1.0 GHz limits and the
shared settings with the compact die's feed points, freezes ports and pin
order against release 1.0's final DEF, and sets goals on the die area
(64,561 um2) and on power (129.9 mW, release 3.0's derived goal).

Release 4.1: configuration writes behind held responses
-------------------------------------------------------

The configuration registers take a write while a read response waits in
their response register, since a write makes no response: their ready is
``cfg_wr_valid || !resp_valid``. A write that reaches the configuration
registers is therefore taken in the next cycle, whatever the output holds,
and no packet behind it on the link is counted before it. Reads still wait
until the response register is free (interface specification, section
Registers). Every other rule, cycle figure, mode, scan and MBIST rule stays
as in release 3.0, whose patched sources release 4.1 extends.

The three current parts take the fix without a new layout. Each changes the
routed layout of the release that it replaces in the metal layers alone, on
two spare gates of one group: a NAND2 or NOR2 of the response flag and the
write flag gives the new ready or its complement, and an inverter the other.
No cell is added, removed, moved or resized, and only the nets whose pins
change are routed again. Each part keeps the limits, goals, outline, pins
and clock tree of the release that it changes, and is signed off against the
synthesis of the fixed RTL at its clock:

=======================  ===============================  ==================================
part                     changes                          sign-off configuration
=======================  ===============================  ==================================
release 1.0's slot       release 3.0, 1.0 GHz             ``signoff/ctu_lp_order.toml``
1.1 GHz grade            release 3.1, 909 ps              ``signoff/ctu_1g1_lp_order.toml``
SoC's smaller slot       release 4.0, 1.0 GHz             ``signoff/ctu_compact_order.toml``
=======================  ===============================  ==================================
