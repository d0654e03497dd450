Event processing
================

This page gives the meaning of every menu element as the board evaluates it:
the single-object cuts and their combiner, the pair ops with the lane
arithmetic, overlap removal, and the algorithms with their prescales and
counters. The bit-exact model in ``model/`` implements exactly these rules,
and its tests hold the worked examples.

Single-object cuts
------------------

The cut array has 64 cut units. Unit ``u`` is wired to two collections,
``first(u) = u mod 8`` and ``second(u) = (u mod 8 + 1 + (u div 8) mod 7) mod
8``. Every collection then reaches 16 units, and every pair of distinct
collections shares at least two units.

A unit holds five threshold sets per menu bank and evaluates set ``p`` in
pass ``p`` of the event, on all twelve objects of the collection that the set
selects. An object passes set ``s`` when all of the following hold.

* ``pt >= pt_min``
* ``eta_lo <= eta <= eta_hi`` (signed)
* the φ window: ``phi_lo <= phi <= phi_hi`` when ``phi_lo <= phi_hi``,
  otherwise ``phi >= phi_lo`` or ``phi <= phi_hi`` (a window across ±π)
* ``qual_lut[quality]`` is 1
* ``isolation <= iso_max``
* the charge rule: 0 any, 1 charge valid and positive, 2 charge valid and
  negative
* the set is enabled

The raw valid bit of the object is not part of the set result. A set result
is a 12-bit pass vector.

Cut array operation
~~~~~~~~~~~~~~~~~~~

A cut unit compares one object per cycle in three stages. Stage P uses word
2 of the set (φ window, charge rule, collection select and enable), stage T
one cycle later uses word 0 (pT minimum and quality table), and stage E one
cycle after that uses word 1 (η window and isolation maximum). The unit
holds one copy of the set. Each word is loaded from block RAM straight into
the working register in the cycle before the first object of the set's
window reaches the word's stage, so the three words switch one cycle apart.
One block RAM serves the units of slots ``2m`` and ``2m + 1`` and reads
their six words on six consecutive cycles.

The unit in an even slot evaluates set ``p`` on objects 0 to 11 of pass
``p``. The unit in an odd slot runs three objects behind. It evaluates set
``p`` on objects 3 to 11 of pass ``p`` and on objects 0 to 2 of pass ``p +
1``, which are the same twelve objects of the same event. For set 2, for
example, it sees objects 3 to 11 at ``t`` = 27 to 35 and objects 0 to 2 at
``t`` = 36 to 38. For set 4 the last three are the objects that the store
sends again in the turnaround, at ``t`` = 60 to 62. Both classes give the
same pass vectors, and the array registers all 64 conditions 23 cycles after
the clean context.

The 23 cycles come from the last object of an odd slot. Object 2 of the
turnaround, broadcast at ``t = 62``, passes stage P at 77, T at 78 and E at
79, gives its pass bit at 80 and its leg at 81, and its count is final at
82. The update is taken at ``t = 82``, 22 cycles after the clean context, and
the conditions are registered at ``t = 83``. The update is counted from the
clean context, not from the broadcast tags, so there is no cycle to spare.

Condition combiner
~~~~~~~~~~~~~~~~~~

Each cut unit forms one condition from up to four *legs*. A leg names one of
the unit's five set results. At reduction every leg vector is ANDed with the
objects' valid bits, with the link good flag of the collection and with the
inverse of the overlap masks that the unit's clean select names for that
collection.

The condition is true when it is enabled and, for every non-empty subset
``S`` of the four legs (15 subsets),
``popcount(OR of the leg vectors in S) >= R[S]``, where the required counts
``R[1]`` to ``R[15]`` are 4-bit fields of the combiner word. An unused subset
has ``R[S] = 0``. The count of a subset of two or more legs saturates at 4,
so ``R[S]`` above 4 is never met there. The compiler fills ``R`` from the
menu and never writes more than ``|S|`` for such a subset.

* A single-object condition "at least N objects" has one leg and
  ``R[1] = N``.
* A multi-object condition whose legs lie on one collection needs distinct
  objects, so ``R[S] = |S|`` for every subset, which is Hall's condition for
  distinct representatives. Non-nested legs are handled correctly. With
  legs "pT ≥ 25 GeV" and "pT ≥ 10 GeV, quality 12", one object at 30 GeV of
  quality 12 and one at 15 GeV of quality 4 give vectors ``{0}`` and
  ``{0}``, whose union has one member, so the condition fails.
* Legs on different collections are independent, so ``R[S]`` is the leg
  count only for the subsets whose legs share a collection, and zero for
  mixed subsets.

Pair ops
--------

Each of the four pair engines runs five ops per event, op ``p`` latched in
pass ``p``. An op names collection A and collection B, a mode, a window
``[lo, hi]``, a leg cut for each side and a clean select for each side. Lane
``i`` holds object ``i`` of collection A and sees every object ``j`` of
collection B, so an op evaluates all 144 pairs.

A leg cut passes an object when it is valid, ``pt >= pt_min``,
``|eta| <= abs_eta_max`` and ``qual_lut[quality]`` is 1. Pair ``(i, j)``
passes when both legs pass, the window holds, and ``i != j`` in case A and B
are the same collection. The charge rule (0 any, 1 opposite, 2 same, both
charges valid) is part of the field upgrade and is 0 in the first release.

At reduction, pair ``(i, j)`` counts only if object ``i`` and object ``j``
are in good links and not removed by the masks that the op's clean selects
name. The op's condition bit is the OR over all pairs that count.

Lane arithmetic
~~~~~~~~~~~~~~~

With ``a`` the object in the lane and ``b`` the object on the stream:

* ``deta = a.eta - b.eta`` (15-bit signed) and ``ve = |deta|`` (at most
  16,383)
* ``dphi = (a.phi - b.phi) mod 2^13`` taken as a signed 13-bit value, so
  ``vp = |dphi|`` is at most 4,096

**ΔR² mode** (mode 1). ``r2 = ve*ve + vp*vp``, exact in 29 bits. The window
holds when ``lo <= r2 <= hi``. One unit of ``r2`` is (π/4096)².

**Mass modes** (mode 2 invariant mass, mode 3 transverse mass). The lane
forms ``M²/2 = pT_a pT_b ((cosh Δη − 1) + (1 − cos Δφ))`` in mantissa and
exponent.

1. Product. ``P = a.pt * b.pt`` (32 bits). With ``n`` its bit length,
   ``e_P = max(n - 17, 0)`` and ``P_m = P >> e_P`` (at most 17 bits).
2. Table index. For ``v`` in 0 to 16,383, ``idx(v) = v`` when ``v < 128``.
   Otherwise, with ``k = floor(log2 v)`` (7 to 13) and the seven bits below
   the leading one ``m = (v >> (k - 7)) & 127``, ``idx(v) = 128 (k - 6) + m``.
   The index has 10 bits and the relative width of a bin is at most 2^-7.
3. Tables. ``TC[idx]`` holds ``cosh(x) - 1`` and ``TD[idx]`` holds
   ``1 - cos(x)``, with ``x = v_mid π/4096`` and ``v_mid`` the midpoint of
   the bin's integer range. An entry is 18 bits ``{E[5:0], F[11:0]}``. Zero
   is ``E = 0``. Otherwise the value is ``(4096 + F) 2^(E - 44)``, with the
   mantissa rounded half up and renormalized on overflow.
4. Sum. ``Mc = (4096 + Fc) << 3`` and ``Md = (4096 + Fd) << 3``, or zero for
   a zero entry. In mode 3 ``Mc`` is forced to zero. With both non-zero,
   ``S_e = max(Ec, Ed)`` and the smaller mantissa is shifted right by
   ``|Ec - Ed|`` (to zero from 16 on) before the 17-bit sum ``S_m``. With
   one zero, ``S_m`` and ``S_e`` are the other term's. With both zero,
   ``S_m = S_e = 0``. The sum is ``S_m 2^(S_e - 47)``.
5. Second product. ``Q = P_m * S_m`` (at most 34 bits) and ``X = e_P + S_e``.
6. Key. ``K = 0`` when ``Q = 0``. Otherwise, with ``n_q`` the bit length of
   ``Q``, ``R_m`` is ``Q`` shifted to exactly 17 bits (right by ``n_q - 17``,
   truncating, or left by ``17 - n_q``), ``R_e = X + n_q`` (at most 112) and
   ``K = {R_e[6:0], R_m[15:0]}``, 23 bits.

The window holds when ``lo <= K <= hi``. A key stands for
``M²/2 = (65536 + K[15:0]) 2^(K[22:16] - 74)`` GeV², and keys are ordered
like the values they stand for. The compiler turns a mass window
``[M_lo, M_hi]`` into the smallest key at or above ``M_lo²/2`` and the
largest key at or below ``M_hi²/2``.

Each table has 1,024 entries of 18 bits, one DP16KD in 1K x 18 mode. The
two ports of one block serve two lanes, so a lane costs one block (half a
``TC`` block and half a ``TD`` block), 48 blocks for the four engines. The
relative error of the mass, measured by the model over the menu's range, is
stated in the model section below and decides that one block per lane is
enough.

Lane pipeline
~~~~~~~~~~~~~

Stage ``k`` of a lane is the register set loaded ``k`` cycles after the
stream register (stage 0) takes object ``j`` of collection B. Each mode
control is taken from the engine's control pipeline at the stage that uses
it. The pass bit of pair ``(i, j)`` leaves the lane as stage 9, and the
pass matrix, the removal masks and the condition bits are formed from it on
fixed cycles.

=====  ======================================================================
Stage  Contents
=====  ======================================================================
1      ``ve``, ``vp``, pair qualifier, exponent base, first multiplier input
       (``a.pt`` and ``b.pt``, or ``dphi`` twice in ΔR² mode)
2      table read, and the first product in the multiplier's pipeline
3      table entries in the DP16KD output register, product ``P``
4      exponents compared, larger term and shifted smaller term, ``P_m``
       (``ve`` in ΔR² mode), delay line written with ``vp*vp`` or ``X``,
       and the pair qualifier
5      second multiplier input, ``P_m`` and the sum ``S_m`` (``ve`` twice in
       ΔR² mode)
6      second product in the multiplier's pipeline
7      second product ``Q``, delay line read back
8      ``r2`` or the key ``K``
9      window compare, the pass bit
=====  ======================================================================

The delay line carries ``vp*vp`` of a ΔR² op, or ``X`` of a mass op, and
the pair qualifier, from stage 4 to stage 7. Bits 24, 23 and 15 to 0 of
``vp*vp`` go through a DP16KD of 8 words of 36 bits that the two lanes of a
pair share. Bits 22 to 16 go through the seven flip-flops that hold ``X`` in
a mass op, so stage 8 finds ``X`` and those bits of the square in the same
place. For example, ``dphi = -4096`` gives ``vp*vp = 2^24``, which is bit 17
of the block's half. An engine thus has 18 block RAMs, twelve for its tables
and six for its delay lines.

The exponent base ``b_base - a_shift`` is formed at the end of the Δη
carry chain, in the halves that pass the low six bits of ``ve`` in a ΔR²
op. A mass op needs ``ve`` only at stage 1 and a ΔR² op needs no base, so
the base rides in the low six ``ve`` flip-flops of stages 2 and 3.

A mass pair whose key is zero (a pT of zero, or both table entries off) has
``P_m`` and ``X`` written as zero at stage 4. The second product is then
zero too, and stage 8 needs no zero flag.

Stage 8 is one carry chain. In ΔR² mode it adds the two squares. In a mass
mode the halves of bits 0 to 15 pass the mantissa bits that the
normalization of ``Q`` selects, and the halves of bits 16 to 22 add its
increment (0 to 2) to ``X``. The half between bits 22 and 23 passes a carry
only in ΔR² mode, so ``R_e`` is kept modulo 128 as before. The sum ``S_m``
feeds the second multiplier through a chain of the same kind, whose halves
give ``P_m`` instead in ΔR² mode.

Overlap removal
~~~~~~~~~~~~~~~

An op with its removal flag set is an overlap removal with removal index
``r`` (0 to 3). The compiler places removals in ops 0 and 1 only, because
the cut array takes its masks at ``t = 60`` (see the schedule). It evaluates pairs in ΔR² mode and writes a 12-bit mask for
collection A, ``mask[i] = OR over j of pair(i, j)``, with no clean select
on either side. Each removal index has its own mask and mask-valid flag per
event. At reduction the mask is ANDed with the link good flag of collection
B, so a bad link removes nothing. A consumer on collection ``c`` lists in its
clean select the removals whose collection A is ``c``, and every mask it
lists is applied. A select that names any other removal (one of another
collection, or one that the bank does not enable) is not allowed, and its
outcome is free. Removals do not consume cleaned views. The condition bit of a removal op is
always 0.

Algorithms
----------

An algorithm is the AND of up to four literals. A literal names a bit of
the condition vector and may invert it. An algorithm with no enabled literal
never fires. The algorithm unit has 288 slots. The first release compiles
at most 256 algorithms, and the field upgrade raises that to 280.

Prescales
~~~~~~~~~

Each algorithm has a prescale ``n`` and a preview prescale ``n_v``, both
24-bit, in hundredths (a factor of 1.5 is ``n = 150``). Each has an
accumulator ``c``, cleared at reset and by a START command. On every event
where the algorithm fires, ``c = c + 100``. If then ``c >= n`` and ``n != 0``,
the event is accepted and ``c = c - n``. With ``n = 0`` nothing is accepted.
A factor of 1.5 thus accepts the second and third of every three firings.
The algorithm bit in the record is the accept of the main prescale. The
preview prescale counts only and never reaches the decision, except through
the preview final-OR.

The final-OR is the OR of the 288 algorithm bits after prescale. Trigger
type ``t`` is the OR of the accepted algorithms whose trigger-type mask has
bit ``t`` set.

Rate counters
~~~~~~~~~~~~~

Each algorithm has four 32-bit counters: fired, accepted, preview accepted,
and accepted outside dead time. A luminosity section is 2^18 orbits. At its
end the counters are copied to a readout bank and cleared, so the host reads
a full section while the next one counts.

Menu banks
----------

The op descriptors, threshold sets, combiner words, algorithm words and
prescales are double-banked. The host writes the inactive bank and requests a
swap. The swap takes effect for the first event slot that starts after the
request, whose bank is fixed before any unit reads its menu, and that event
and all later ones carry the new bank bit through every stage, counter and
record. A swap request while a swap is pending is ignored. The swap is reported complete, and the old
bank becomes writable, after the last record of the old bank has left the
output. The prescale accumulators and counters are not banked.
