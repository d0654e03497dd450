Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. A second list of cases from a
later reading of the plan was worked through the same way. Each finding is
kept here with the case that shows it, the fix, and the test or run that
covers it. Tests named ``tb:<case>`` are cases of the top-level testbench
(``make -C tests/tb <case>``), ``unit:<unit>`` are unit testbenches under
``tests/unit``, ``model:`` are pytest files under ``model/tests``, and
``murphi:`` are runs of ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The four receivers take all four CLKDIVF, so an ODDRX2F output has
       no divider. Halving the output rate instead costs 16 machine periods.
     - critical
     - ODDRX1F at 240 MHz from the output PLL, fed through a 2:1 stage at the
       pins. The DDRX1 rating is checked in the output section.
     - full place and route (``runs/top-*``), ``tb:reference`` output
       deserializer
   * - DR-2
     - A fixed-point mass path drops 14 bits. A J/ψ pair (5 and 4 GeV,
       Δη = Δφ = 0.5) comes out at 2.84 GeV.
     - critical
     - Mantissa and exponent through the lane, 1,024-entry logarithmic
       tables. One DP16KD per lane (two lanes per block, two ports). Worst
       mass error 0.65% for abs(Δη) up to 5.
     - ``model:test_spec_lane.py``, ``model:test_spec_pairs.py``,
       ``unit:engine``, ``tb:lowmass``
   * - DR-3
     - ecppack's boot address gives no fallback, so an erased update image
       leaves the device unconfigured.
     - critical
     - Dual-boot layout with a jump sector, SPI master that refuses the
       golden range, confirmation watchdog (the host port and flash
       section).
     - ``unit:board`` (``refusals``, ``update``, ``watchdog_erase``,
       ``watchdog_reset``), ``tb:board`` (refusal of a golden erase over
       Ethernet), ``make flash`` with its layout check and ``make flash-bad``. The
       fallback and jump of a real device are not tested.
   * - DR-4
     - A slot phase fixed to the machine clock works for only 5.5 of 36
       arrival phases.
     - major
     - Arrival stamp per link and a slot phase register set by the
       commissioning rule.
     - ``tb:phase_sweep``
   * - DR-5
     - An 8:1 collection select in each of 64 cut units costs about 13,600
       LUTs.
     - major
     - Each unit is wired to two collections, five threshold sets per bank
       in block RAM loaded a pass ahead, one cut per pass, a serial
       combiner.
     - ``unit:cuts``, ``runs/cuts-ooc-*`` and ``runs/cutslean-1``
   * - DR-6
     - Per-leg counts fire a double with non-nested legs on one object.
     - major
     - Hall's check over the 15 subsets of up to four legs.
     - ``model:test_spec_cuts.py``, ``unit:cuts``, ``tb:nonnested``
   * - DR-7
     - 1,728 prescale and counter updates per event do not fit ten EBR in
       63 cycles.
     - major
     - Eight algorithms a cycle at the serializer's pace, pre-counters
       flushed round-robin into EBR. The prescale accumulators were first in
       LUT RAM and now share the lanes' counter blocks, read and written
       while the groups pass (output page).
     - ``unit:output`` (all algorithms firing)
   * - DR-8
     - Spy and playback need 32 blocks, more than the 24 planned.
     - minor
     - Block budget recounted from port widths: four DP16KD per memory,
       32 in all. The pair engines' delay lines share one block per lane
       pair and the algorithm unit's accumulators share its counter
       blocks, which frees 32, so the complete design uses 185 of 208.
     - ``make ci-pack`` (185 DP16KD fit). The memories are covered by
       ``tb:playback`` (``playback``, ``playback_noclock`` and
       ``playback_core_reset`` pass, ``playback_outcomes`` fails on the
       spy stamp after a stop, known issues), ``tb:spy`` (pass) and
       ``tb:plants`` (pass)
   * - DR-9
     - A swap at a slot boundary mixes the banks of one event.
     - major
     - Bank bit with every event; swap complete only after the last record
       of the old bank has left.
     - ``murphi:slot_control``, ``tb:swap``
   * - DR-10
     - A cleaned view read in pass 1 counts a jet that a later mask removes.
     - major
     - Every result is held until its context: the cut array at ``t = 60``
       and the engines at ``t = 88``. Removals are placed in ops 0 and 1,
       whose masks are in the store's flags by ``t = 49``, and a later one
       is flagged.
     - ``murphi:slot_control``, ``model:test_spec_pairs.py``,
       ``tb:cleaned``
   * - DR-11
     - One stored reply and "anything else is new" runs a late duplicate
       swap twice.
     - major
     - Last plus one executes, a repeat gets the stored reply, anything else
       gets an error, session number at reset.
     - ``murphi:host_replay``, ``unit:host``
   * - DR-12
     - A link reset clears the FIFO write side only, and a core reset
       restarts the slot off the machine grid.
     - major
     - Both FIFO sides and the commit state are cleared; the slot counter
       restarts only on the machine marker; DELAYF settings are kept.
     - ``murphi:store_slots``, ``unit:link``, ``tb:linkerrors``,
       ``tb:resets``
   * - DR-13
     - The latency table left out three turnaround cycles and the output
       register.
     - minor
     - Latency counted from cycle numbers in the latency section.
     - ``tb`` measures ``L`` on every event of every case

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Jets cleaned against electrons in pass 0 and against taus in pass 1
       share one mask-valid flag, so a consumer reduced after the first mask
       counts a jet beside a tau.
     - major
     - Each of the four removals has its own mask and valid flag per event
       tag, every consumer names the removals it applies, and every result
       is reduced after the last mask it needs.
     - ``model:test_spec_pairs.py``, ``murphi:slot_control``,
       ``tb:cleaned``
   * - R2-2
     - The 70 MHz core can lock in four alignments to the machine clock, so
       the slot moves by up to 10.7 ns against the output grid after a
       relock.
     - major
     - The output frame starts from the machine counter, timed for the
       latest alignment plus the marker synchronizer, so the core's position
       never reaches the output.
     - ``tb:core_align`` (``L`` equal in all four)
   * - R2-3
     - A reconfiguration request during a sector erase finds a flash that
       ignores reads, and the board stays unconfigured.
     - critical
     - Every request is held until the SPI master reads the flash as idle,
       and no erase or program starts while one is pending.
     - ``unit:board`` (``watchdog_erase``, ``reboot_program``,
       ``reboot_stuck``, ``pending``, ``eth_reset_request``), ``tb:board``
       (REBOOT during a page program over Ethernet)
   * - R2-4
     - A register access to a domain without a clock never completes and
       blocks the host port.
     - major
     - The host port ends every request after 1 ms of Ethernet time with
       the open access marked, a late completion is dropped, units answer
       at once while in reset, and the register decoder bounds an access
       to 64 core cycles while the core runs.
     - ``murphi:host_replay``, ``unit:host``, ``tb:resets``; for the
       units added later ``unit:board`` (``eth_reset_flash``,
       ``eth_reset_mdio``), ``tb:board`` (``board_eth_reset``,
       ``board_no_machine_clock``) and ``tb:playback``
       (``playback_core_reset``)

Changes after the review
------------------------

The area work that made the design fit changed how the pair engines hold
their results, and later work to cut wire demand shortened the lane
pipeline. These changes have not been through a review of their own,
except the cut array without its shadow set, which was reviewed against the
requirements alone (the last four rows). Each is listed with the case that
would break it and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Case that would break it
     - Covered by
   * - Ops 1 to 4 keep one pass matrix and op 0 is copied aside with its
       last column, and the descriptors of ops 0 and 1 at the op 2 transfer.
     - The next event's op 0 ending, or its op 2 being latched, before this
       event's reduction at ``t = 88``. In the schedule they come at about
       ``t = 97`` and ``t = 100``, and a late broadcast only delays them.
       The reduction context may come 7 cycles late before the op 0 end
       overtakes it, and 11 before the op 2 latch does.
     - Assertion bound to every engine (``engine_schedule_check.sv``) in
       ``unit:engine`` (broadcast 0, 1 and 2 cycles late) and every ``tb:``
       case, off for two slots after a SLOT_PHASE restart. Seen firing
       with the reduction context 8 and 12 cycles late
       (``make -f tests/unit/engine/Makefile test-late-reduction``)
   * - The pair window is read from the descriptor at stage 8, and the op
       word and leg cuts are read from it unregistered as the objects are
       latched.
     - A write to the bank of an op still in flight. A bank is writable only
       when it is not active and no swap is pending, and a swap completes
       only after the last event of the old bank has left.
     - ``tb:swap``, ``murphi:slot_control`` with the RTL's completion rule
   * - Columns removed by a B mask are masked as the rows are reduced
       (``removed_b_2``), with no clear of the matrix itself.
     - A context arriving while a matrix of the same event is still being
       shifted, so that a row is reduced before its last column is in.
       Every op ends by ``t = 83``.
     - ``unit:engine``, ``tb:cleaned``
   * - In ΔR² mode ``|Δη|`` reaches the second multiplier through the
       product mantissa register ``pm_4``, which that mode leaves idle.
     - A mass op next to a ΔR² op, where a mode tap one stage off would
       square the wrong operand for the columns at the boundary.
     - ``unit:engine``, ``tb:lowmass``
   * - The table entries are registered inside the DP16KD (``REGMODE
       "OUTREG"``), the two terms are compared, selected and aligned in one
       stage, and the lane registers its pass bit.
     - A wrong INITVAL layout, or a one-cycle slip between the tables, the
       delay line (read three cycles after it is written) and the window,
       which would move the pass bits, masks and conditions off their
       cycles.
     - ``unit:engine`` (pass rows, mask writes and conditions with their
       cycles), ``make -C tests/tb dp16kd``
   * - Each engine keeps its own input registers ``bc_1`` and ``red_1``.
     - Synthesis merging the four engines' copies into one register with
       loads across the die.
     - ``make synth`` (``check_engine_registers.py``)
   * - The B line of an engine is a 16-word LUT RAM, read 11 words behind
       its write, in place of a twelve-stage shift register.
     - A read one word off, or a LUT RAM mapped with a registered read,
       which would stream every B object a cycle early or late against the
       A objects loaded into the lanes.
     - ``unit:engine`` (pass rows with their cycles), every ``tb:`` case
   * - The two lanes of a pair share one delay line block, which keeps
       bits 24, 23 and 15 to 0 of Δφ². The pair qualifier and the key
       exponent go through flip-flops, and a ΔR² op puts bits 22 to 16 of
       Δφ² where a mass op has its exponent. A zero key is cleared at
       stage 4 (product mantissa and exponent), with no flag.
     - A mass op next to a ΔR² op, where a mode select one stage off would
       mix exponent and Δφ² bits in the columns at the boundary. Also
       Δφ = -4096, whose square sets the top bit of the block's half, and a
       mass pair with a pT of zero or both table entries off.
     - ``unit:engine`` (every mode in one event, Δφ = -4096 and pT = 0 in
       its stimulus), ``unit:lane``, ``tb:lowmass``, ``tb:reference``
   * - Stage 8 forms the ΔR² sum and the key in one hand-placed carry
       chain, and ``S_m`` reaches the second multiplier through a chain
       whose halves give ``P_m`` in ΔR² mode. The exponent distance takes
       one subtraction. The exponent base rides in the ``ve`` flip-flops of
       stages 2 and 3, which only a ΔR² op reads.
     - A key exponent that reaches 127, where a carry passed into bit 23
       would lift the key above every window. A distance of exactly 16
       with the ``TD`` exponent leading, which the shift clears but the off
       term does not. A mode tap one stage off between the base and ``ve``.
       A wrong INIT in one half.
     - ``unit:lane`` (against the lane of ``b32abd2`` with random
       exponents and bases, the mode changing on every cycle, window value
       compared; ``test-bad`` plants the passed carry), ``unit:engine``
   * - The engine picks collections A and B with a chain of four steps per
       bit. The descriptor LUT RAM holds the five step controls of each
       side, decoded as the op word is written.
     - A control decoded wrongly for one collection number, which would
       latch another collection's objects for every op that names it.
     - ``unit:engine``, seen failing (3,714 mismatches on seed 1) with the
       controls of collections 4 and 5 swapped with those of 6 and 7
   * - Whether an object is removed for an op is read at reduction from a
       LUT RAM table per object index, addressed by the object's four mask
       bits. The tables are rewritten one word a cycle from the clean
       selects of the five ops, so they follow the descriptors 16 cycles
       behind.
     - A reduction less than 17 cycles after the transfer of op 4, which
       would read a table not yet rewritten. The pass matrix of op 4
       already needs 21 cycles, and a table word changes one cycle after its
       descriptor, so the schedule check's limits cover the tables too.
     - ``unit:engine`` (masks and clean selects on both sides),
       ``tb:cleaned``. Seen failing with the A and B selects swapped in the
       table words.
   * - The cut array keeps one threshold set per unit. One block RAM serves
       two units and loads each word straight into the working register,
       the compare runs in stages P, T and E one cycle apart, odd slots run
       three objects behind and finish set 4 on the objects 0 to 2 that the
       store sends again at ``t = 60`` to 62 (pass 5, not active), and the
       conditions are registered 23 cycles after the clean context.
     - A word loaded a cycle early or late against its stage, a pass-bit
       write or combiner count outside its class's window, or the
       turnaround objects missing from an odd slot's set 4. The review
       worked each of these, the bank change, the swap, a register write
       under traffic and the reset through cycle by cycle and found them
       sound.
     - ``unit:cuts`` (conditions checked at exactly 23 cycles, back-to-back
       events with the turnaround objects; a copy of the RTL without them
       gave 9,598 errors), ``unit:carry`` (``test-synth``, the three chains
       after ``synth_ecp5``), ``tb:reference``, ``tb:cleaned``,
       ``tb:nonnested``, ``tb:swap``, ``tb:phase_sweep``
   * - Review finding, low. The last count of an odd slot (object 2 of the
       turnaround) is final at ``t = 82`` and the update, counted from the
       clean context, comes at ``t = 82``, so there is no slack. A register
       added on the broadcast ahead of the cut array but not on the clean
       context would lose that object.
     - The 23 cycles are now derived on the processing page, and the
       schedule page limits "registered any number of times" to the other
       units. The update was not moved to the broadcast tags. No directed
       test has an odd-slot unit whose only passing object is object 2.
     - ``unit:cuts`` fails if the conditions move by a cycle
   * - Review finding, medium, present before this change. A slot marker
       restart at store cycle 61 or earlier cuts a slot before its clean
       point, so the cut conditions keep the previous event's values and
       the stale clean error flag does not show it.
     - The store now sets record bit 28 and ERRORS bit 0 for the event of
       every slot that a marker cuts short. A cut before the link verdict
       still leaves an old event number in that record, and a cut before
       store cycle 27 loses the previous event's record.
     - ``tb:phase_write`` (cut after the verdict, before the clean
       context), seen failing on the store without the flag
   * - Review finding, low. The schedule page cited the processing page by
       file name, and the 7 block RAMs left (201 of 208) are not shown to
       be enough for the field upgrade.
     - The citation is fixed. The block RAM margin of the field upgrade is
       not derived.
     - None


Store mask register
-------------------

The store's register on the engines' mask writes (``mask_in``) changed
when a mask counts for each context, so it was reviewed on its own, from
the requirements, the change's schedule note and its diff. Cycles are
``t`` as the engines see it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SM-1
     - Nothing checks the boundary between the engines and the store. Two
       register stages added on the engines' broadcast in ``gt_core`` put
       op 4's mask at the store at ``t = 85``, a cycle after the last one
       that the reduction context takes, and every check passes: the engine
       unit test counts in the engine's own cycles, the store unit test
       drives the store's port, and the top-level cases place removals in
       op 1, which still has 7 cycles to spare. A removal in op 4 is then
       dropped by the engines, and bit 28, already set by the clean
       context's miss, does not show it.
     - medium
     - ``store_mask_check.sv``, bound into ``gt_core`` for the top-level
       testbench, checks every mask write at the store's port against the
       reduction context of its event, and a removal of op 0 or 1 also
       against the clean context, and prints the smallest margin of each.
       The ``late_removals`` case puts removals in ops 2 to 4, expects bit
       28 from the model and compares the records, whose pair conditions
       depend on the masks in a quarter of its events. The netlist smoke
       run carries no checker.
     - ``tb:late_removals`` (op 4 margin 1), ``tb:smoke``,
       ``tb:reference``, ``tb:cleaned``, ``tb:swap``; seen failing on a copy
       of ``gt_core`` with two broadcast stages added, passing with one
       (see Top-level testbench, Bound assertions). Not yet run on the
       other ``tb:`` cases
   * - SM-2
     - The store unit test compares only the mask-valid flag and the mask
       error, and with every link bad the contexts carry zero masks. A
       store that keeps the lower-numbered engine's mask of a same-cycle
       pair, or writes its mask bits from ``mask_wr`` instead of
       ``mask_in``, passes it, and no compiled menu writes one index twice.
     - medium
     - Link 0 sends each event's packet so that its verdict is good, and
       the test compares the mask bits and collection in both contexts,
       with the higher-numbered engine's mask kept for a pair.
     - ``unit:store`` (``test``, and ``fail-demo`` with ``+keep_lower=1``);
       copies of the store with the engine loop reversed, or the bits or
       collection written from ``mask_wr``, fail it
   * - SM-3
     - The change's note said that one added stage on the engines' path
       makes op 4 miss. One stage puts op 4 at ``t = 84``, which is still
       taken, and it takes two.
     - low
     - The schedule page says that two added cycles, in any mix of
       broadcast and engine stages, make op 4 miss. No other page said
       otherwise.
     - ``unit:engine`` (``test-mask-late``: one cycle late passes, two
       fail), ``tb:late_removals`` on the copy with one and two broadcast
       stages
   * - SM-4
     - The interface page set bit 28 for a mask "not valid at ``t = 88``",
       but a mask that leaves its engine at ``t = 85`` is in the flags at
       ``t = 87`` and is still missed. The protocol model page had op 4's
       mask in the flags at ``t = 86``, where it is at ``t = 85``.
     - low
     - The interface page now names the contexts and the flag cycle they
       are built from (``t = 86``), and the model page speaks of the latest
       mask first in the flags at ``t = 86``.
     - ``unit:store`` (writes at ``t = 84`` and ``85``), no new test
