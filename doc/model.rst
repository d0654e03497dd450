Bit-exact model
===============

The model is the Python package ``gtmodel`` in ``model/``. It compiles a menu
written in physical units into a program image, reads the image back,
generates events and predicts the decision record of every event bit for
bit. The top-level testbench compares the board with it record by record.
Every command below runs from ``model/``, or from anywhere with
``PYTHONPATH=model``. It needs Python 3.11 with PyYAML and numpy.

==================  ==========================================================
Module              Contents
==================  ==========================================================
``scales``          hardware scales of the common object format
``lane``            lane arithmetic (ΔR², mass key) and its tables
``packets``         upstream layouts, conversion, link packets with CRC-32,
                    serial beats of a frame, record CRC-16
``menu``            menu format, compiler, budget check, program image
``emulator``        records from program images and link packets
``generator``       random events and the directed cases
``vectors``         vector sets for the testbench
``masserror``       mass error measurement
==================  ==========================================================

Menus
-----

A menu is a YAML file with the sections ``removals``, ``views``,
``conditions`` and ``algorithms``, and the flag ``upgrade`` (default false).
Momenta are in GeV, η and φ windows in radians, ΔR windows in ΔR and mass
windows in GeV. The collections are named ``muon``, ``standalone_muon``,
``electron``, ``photon``, ``tau``, ``jet``, ``track_jet`` and ``calo_jet``.

.. code-block:: yaml

   upgrade: false
   removals:
     jet_eg:  {clean: jet, against: electron, dr_max: 0.3, against_leg: {pt: 10}}
     jet_tau: {clean: jet, against: tau, dr_max: 0.3}
   views:
     jet_clean: {collection: jet, remove: [jet_eg, jet_tau]}
   conditions:
     SingleMu22: {legs: [{coll: muon, pt: 22, eta: [-2.4, 2.4], quality_min: 12}]}
     DoubleMu_25_10q12:
       legs: [{coll: muon, pt: 25}, {coll: muon, pt: 10, quality: [12, 13, 14, 15]}]
     SixJet30: {legs: [{coll: jet, pt: 30}], count: 6}
     DiMuJpsi:
       a: {coll: muon, pt: 3, abs_eta: 2.4}
       b: {coll: muon, pt: 3, abs_eta: 2.4}
       mass: [2.9, 3.3]
     MuJetCleanDR: {a: {coll: muon, pt: 3}, b: {coll: jet_clean, pt: 30}, dr: [0.0, 0.4]}
   algorithms:
     - {name: L1_SingleMu22, expr: SingleMu22, prescale: 1, types: [0]}
     - {name: L1_Jpsi, expr: DiMuJpsi and not SingleMu22, prescale: 1.5, preview: 2.37}
     - {name: L1_ZeroBias, expr: ALWAYS, prescale: 100, types: [7]}

A cut leg takes ``pt``, ``eta`` (a window) or ``abs_eta``, ``phi`` (a window,
with ``lo > hi`` for a window across ±π), ``quality`` (a list) or
``quality_min``, ``iso_max`` (hardware units) and ``charge`` (``any``,
``positive``, ``negative``). A pair leg takes ``pt``, ``abs_eta`` and the
quality keys only. A pair condition has one window: ``dr``, ``mass`` or, with
``upgrade: true``, ``mt``. Its ``charge`` (``opposite``, ``same``) also needs
the upgrade. A leg's ``coll`` may name a view or a removal, which stands for
its collection cleaned by the listed removals. An algorithm is the AND of up
to four names, each optionally preceded by ``not``. ``ALWAYS`` and
``LINK0_GOOD`` to ``LINK3_GOOD`` name the fixed bits of the condition
vector. The preview prescale defaults to the prescale.

Compiling
---------

Thresholds are rounded so that the cut accepts exactly the objects whose
hardware values lie inside the physical window. A pT minimum is rounded up,
an η or φ window is rounded inwards, and a mass window becomes the keys given
in the lane arithmetic.

Cut conditions are placed on cut units by a bipartite matching, because a
unit only reaches its two wired collections. Leg ``l`` of a condition uses
threshold set ``l`` of its unit, and the fifth set stays disabled. The
required counts follow the combiner rules, with ``R[1] = N`` for a counted
single leg. Removals take indices 0 to 3 in menu order and are placed in op 1
of engines 0 to 3, the latest op whose mask the cut array's clean context
finds, so that every cleaned consumer depends on the hold rule.
Pair conditions fill the remaining slots in order of engine and op, so that
pair condition ``k`` has condition bit ``64 + k`` when there are no
removals. Algorithms take slots in menu order.

The compiler stops with an error that names the cause for any of the
following.

* more than 20 pair ops (pair conditions and removals)
* more than 4 removals, or a removal of a collection against itself
* more than 64 cut conditions or 320 cut evaluations
* more than 256 algorithms, or 280 with ``upgrade: true``
* a condition with more than four legs, legs on more than two collections,
  or two views of one collection
* a condition for which no free unit is wired to its collections
* a view or consumer that uses a removal of another collection
* transverse mass or a pair charge rule without ``upgrade: true``
* a prescale that is not a multiple of 0.01 below 2^24/100

Note that one condition per unit with at most four legs uses at most 256 of
the 320 cut evaluations, so that budget is never the limiting one.

.. code-block:: sh

   python3 -c "from gtmodel import menu; menu.compile_menu('../tests/cases/menus/over_budget.yaml')"
   # gtmodel.menu.MenuError: 21 pair ops (17 pair conditions and 4 removals), the budget is 20

The program image holds every word of one bank, including the unused words
of each op descriptor, threshold set and combiner (written as zero), 2,848
writes in all. The emulator never sees the compiled menu directly. It reads
the image back, so that what is tested is exactly what the host would load.

Emulator
--------

The emulator follows the processing, store and format pages. The points
below are where those pages leave a choice, and what the model does there.

* A link that sends no packet (``absent``) or loses its clock (``lost``) is
  late and not good. A packet with a bad CRC is on time and not good.
* Before acquisition the record's event number is zero. Acquisition is
  cleared after the fourth consecutive event with a delivered but
  unmatched packet, and that event still carries the acquired bit. Unlike
  the board (store page), the model ends the run at an event in which no
  link delivered a good packet. Every packet of the vector sets carries its
  own event's number, so the difference is never compared.
* A removal op is evaluated in ΔR² mode whatever its mode field, unless the
  mode is 0, which disables it. Mask-not-ready follows the store page's rule
  (Reduction). The model also sets it for a clean select that the
  processing page does not allow (Overlap removal), whose outcome on the
  board is free.
* A cut set with charge rule 3 passes no object. A pair op with charge
  rule 3 applies no charge cut.
* Prescale accumulators are never truncated. With a prescale of 0 they
  still grow by 100 per firing, as the rule says, so a later bank that
  enables the algorithm starts from that value.

Vector sets
-----------

``python3 -m gtmodel.vectors --menu M.yaml --case NAME --events N --seed S
--out DIR`` writes one set. The swap case also takes ``--swap-menu`` (default
``tests/cases/menus/swap.yaml``) and ``--swap-at`` (the index of the first
bank-0 event, default the middle). A directed case may hold more events than
asked, so that every directed event fits with random events between them.
Every case also takes these options for the link faults of the testbench.

==================================================  ==========================================
Option                                              Effect
==================================================  ==========================================
``--bad-crc PCT``                                   from the second event on, each packet of
                                                    every link has a bad CRC with this chance
``--present PCT``                                   from the second event on, each link sends
                                                    its packet with this chance, else
                                                    ``absent``
``--clock-stop LINK,INDEX,FRAMES,STOP_NS,BAD,B``    the link's clock stops ``STOP_NS`` into the
                                                    frame of event index ``INDEX`` and is back
                                                    at the start of frame ``INDEX + FRAMES``,
                                                    and its first ``BAD`` packets after that
                                                    carry a bad CRC
``--bad-beats LINK,INDEX,BEAT,COUNT,BAD,B``         ``COUNT`` idle beats from ``BEAT`` on are
                                                    bad in the frame of ``INDEX``, and the
                                                    link's packets of that frame and the next
                                                    ``BAD - 1`` carry a bad CRC
==================================================  ==========================================

After a clock stop the link may be late up to event ``B - 1``, counting the
frame of its return as event 1, and after bad beats from their frame up to
event ``B - 1``, counting its first good packet as event 1. Random bad CRCs
and absent packets leave those events alone.

===================  ==========================================================
File                 Contents
===================  ==========================================================
``image_bank1.txt``  program image of the menu for bank 1, which the
                     testbench loads and swaps to before traffic
``image_bank0.txt``  swap case only, the second menu for bank 0
``case.txt``         ``key value...`` lines, below
``link0.txt`` to     one line per event: ``EVENT STATUS W0 ... W25``, words as
``link3.txt``        16 hex digits
``records.txt``      one line per event: ``EVENT R`` or ``EVENT R ALT``, each
                     record as 96 hex digits with ``R[383]`` first
===================  ==========================================================

Event numbers are decimal and consecutive from ``E0``. The board sees event
``E0`` first, and it acquires the event number from it.

===========================================  ==================================
``case.txt`` line                            Meaning
===========================================  ==================================
``events N``                                 number of events
``first_event E0``                           first event number
``swap_event K``                             first event that carries bank 0,
                                             or -1
``clock_loss LINK FIRST NUM``                the link's forwarded clock stops
                                             inside event ``FIRST``'s packet,
                                             before word 24 is complete, and
                                             is back before the frame of
                                             event ``FIRST + NUM``
``clock_loss LINK FIRST NUM STOP_NS``        the same, stopping ``STOP_NS``
                                             into the frame of ``FIRST``
``bad_beats LINK EVENT BEAT COUNT``          idle beats ``BEAT`` to
                                             ``BEAT + COUNT - 1`` of the
                                             event's frame are low on every
                                             pair
``rejoin LINK FIRST FROM BOUND``             ALT is given from ``FIRST`` up to
                                             event ``BOUND - 1``, counting
                                             ``FROM`` as event 1
``deadtime FIRST LAST``                      dead time asserted for these
                                             events' records
``upgrade 0|1``                              menu needs the field upgrade
===========================================  ==================================

A status is ``ok``, ``crc`` (the words carry a wrong CRC), ``absent`` (the
testbench sends idle for that frame) or ``lost`` (within a clock loss). Words
are given for every line. For a ``lost`` line only the part of the first
packet that is sent before the clock stops matters. The header's bunch
crossing is ``36 (i mod 99)`` for the event with index ``i``. The board does
not check it.

ALT is given for the 15 events from ``FIRST + NUM`` on, in which the
returning link may not have rejoined yet. ALT has that link not good and
late. The testbench accepts either R or ALT there, requires the change from
ALT to R to happen once, and requires R from the 16th event after the clock
returns. The generator makes the returning link's objects invalid in those
15 events, and the writer checks that every possible rejoin event gives the
same records afterwards, so that the prescale state cannot depend on it.
The faults of ``--clock-stop`` and ``--bad-beats`` are written with a
``rejoin`` line instead, and their window takes the place of the 15 events.
There the testbench requires the link's good and late bits of R from event
``BOUND`` on.

The sets for the testbench are written by these commands (from ``model/``,
into the build folder).

.. code-block:: sh

   M=../tests/cases/menus; O=../build/model/vectors
   python3 -m gtmodel.vectors --menu $M/reference.yaml --case reference --events 1000 --seed 1 --out $O/reference
   python3 -m gtmodel.vectors --menu $M/reference.yaml --case smoke --events 20 --seed 1 --out $O/smoke
   python3 -m gtmodel.vectors --menu $M/reference.yaml --case lowmass --events 100 --seed 1 --out $O/lowmass
   python3 -m gtmodel.vectors --menu $M/reference.yaml --case nonnested --events 100 --seed 1 --out $O/nonnested
   python3 -m gtmodel.vectors --menu $M/reference.yaml --case cleaned --events 100 --seed 1 --out $O/cleaned
   python3 -m gtmodel.vectors --menu $M/reference.yaml --case swap --events 200 --seed 1 --out $O/swap
   python3 -m gtmodel.vectors --menu $M/reference.yaml --case linkerrors --events 200 --seed 1 --out $O/linkerrors

==============  ==============================================================
Case            Events
==============  ==============================================================
``reference``   random events with J/ψ-like pairs, Z-like pairs and jets near
                electrons or taus mixed in
``smoke``       the same, short
``lowmass``     for every mass window, pairs whose keys lie just inside and
                just outside each edge, and the J/ψ pair of 5 and 4 GeV at
                Δη = Δφ = 0.5
``nonnested``   for every condition with two or more legs on one collection,
                objects near the legs' thresholds that meet each leg but not
                always with distinct objects, and the 30 GeV quality-12 and
                15 GeV quality-4 muon pair against the 25 GeV and 10 GeV
                quality-12 double
``cleaned``     objects of every cleaned collection just inside and outside
                ΔR of the other collection, and jets near only electrons, only
                taus, both or neither
``swap``        random events, bank 1 and then bank 0 from the middle
``linkerrors``  random events with CRC errors (5%), absent packets (3%) and
                two clock losses of 3 and 1 to 4 frames with rejoin
==============  ==============================================================

The reference menu fills the board: 64 cut conditions, 16 pair conditions,
4 removals (two of them on jets) and 256 algorithms. With the random events
of the reference set, the final-OR is set in about 85% of events and 180 of
the 256 algorithms fire at least once. ``tests/cases/menus/make_menus.py``
writes it together with ``at_budget.yaml`` (every budget full),
``at_budget_upgrade.yaml`` (the same with 280 algorithms), ``over_budget.yaml``
(21 pair ops) and ``swap.yaml`` (the second menu of the swap case).

A set of 1,000 events with the reference menu takes about 5 s.

Mass error
----------

The mass key carries two errors, the width of the table bins and the
truncation of the two products. We measure the relative error of the mass
that a key stands for against exact arithmetic on the same hardware inputs,
over random pairs and over every pair of table bin edges for a set of pT
pairs, for pT from 3 GeV and masses from 1 GeV.

.. code-block:: sh

   python3 -m gtmodel.masserror --eta-max 5 --pt-max 500
   python3 -m gtmodel.masserror --eta-max 5
   python3 -m gtmodel.masserror --eta-max 10

==================  ==========  ==============  ===========================
pT (GeV)            abs(Δη)     Pairs checked   Worst relative error
==================  ==========  ==============  ===========================
3 to 500            up to 5     53.2 million    0.652%
3 to 2,047          up to 5     53.3 million    0.652%
3 to 2,047          up to 10    62.1 million    1.225%
==================  ==========  ==============  ===========================

The worst case is a bin's lower edge in the coarsest bins of the cosh table
(Δη of 4,096 and 8,256 LSB with Δφ = 0), where the midpoint entry is off by
half a bin of 32 or 64 LSB. The error grows with Δη because the relative
slope of cosh does, so a menu that needs better than 0.7% must keep
abs(Δη) below 5.

Tests
-----

``python3 -m pytest model/tests/test_smoke.py`` checks the CRC check values,
the upstream conversion, the vectorized mass key against ``lane``, the
emulator's condition vector against a plain per-object evaluation, the image
round trip, the budgets, the non-nested double, the J/ψ example, the
two-removal jet and the 1.5 prescale, and writes a short link-error set.
