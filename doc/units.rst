Units and their interfaces
==========================

The design is split into units that meet only at the interfaces below. The
types are in ``rtl/gt_pkg.sv``. Every core-domain unit takes ``clk`` (the
70 MHz core clock) and ``rst`` (synchronous, active high, released in the
core domain).

=====================  ============================  ================  ======
Unit                   Module                        Domain            DP16KD
=====================  ============================  ================  ======
top level              ``gt_top``                    all
clocks and resets      ``gt_clocks``                 all               0
machine timing         ``machine_timing``            machine           0
link receiver (4)      ``link_rx``                   link n, core      8 each
core                   ``gt_core``                   core
object store, slots    ``object_store``              core              16
pair engine (4)        ``pair_engine``               core              18 each
cut array              ``cut_array``                 core              40
algorithms, output     ``algo_unit``, ``out_link``   output            39
register decoder       ``reg_decode``                core              0
host port              ``host_port``                 Ethernet, core    2
board control          ``board_ctrl``                Ethernet          0
=====================  ============================  ================  ======

The design uses 201 of the 208 DP16KD, of which the link receivers hold 32
for their spy and playback memories (8 each). The algorithm unit's are 8 for
the literals and 16 for the settings of the lanes, 8 counter blocks that
also hold the low accumulator bits, 4 for the rest of the accumulators and
3 for the pre-counters (``doc/output.rst``).

Link receiver to store
----------------------

Each ``link_rx`` delivers, in the core domain, the converted objects of a
packet in packet order and two packet events.

================  ==============  ============================================
Signal            Type            Meaning
================  ==============  ============================================
``obj``           ``link_obj_t``  one converted object, ``coll`` 0 for A and 1
                                  for B, ``index`` 0 to 11
``evt``           ``link_evt_t``  ``hdr_valid`` with the header's event number
                                  when a packet starts, ``trl_valid`` with
                                  ``crc_ok`` and the trailer's event number
                                  when it ends
``healthy``       logic           clock present and aligned, synchronized,
                                  or 1 while the link plays back
``trailer_seen``  logic           link-domain toggle at the last trailer beat,
                                  for the arrival stamp in the machine domain,
                                  or the playback toggle at slot cycle 56
================  ==============  ============================================

Each receiver also takes ``slot_marker_tg`` for its copy of the slot counter,
which times playback (link page, spy and playback).

A link in reset sends no ``obj`` or ``evt`` and holds ``healthy`` low. A
packet cut short by a reset or a loss of clock never sends ``trl_valid``.

Broadcast and reduction
-----------------------

``object_store`` drives ``bc_ctl`` (``bcast_ctl_t``) and ``bc_obj``
(``object_t [8]``) with the schedule's broadcast, ``clean`` (``red_ctx_t``)
for one cycle at ``t = 60`` and ``red`` (``red_ctx_t``) for one cycle at
``t = 88``, each ``t`` as the consumers see it behind the core's broadcast
register. The cut array takes ``clean`` and holds its conditions from 23
cycles after it. The engines take ``red`` and hold their conditions from
exactly four cycles after it. ``gt_core`` samples both four cycles after
``red.start`` and writes the ``event_result_t`` one cycle later. Each
engine's ``mask_wr`` goes to the store without a register on the way, and
the store registers it at its own edge.

==========================  ======================================  ============
Signal                      Meaning                                 From
==========================  ======================================  ============
``bank_writable[1:0]``      a menu bank may be written              store
``mask_wr``                 ``mask_wr_t``, one per engine           engine
``cond`` (5 per engine)     op condition bits                       engine
``cond`` (64)               cut unit conditions                     cut array
``result``, ``result_tg``   ``event_result_t`` and a toggle         core
``sent_tg``, ``sent_bank``  output-domain toggle per record sent,   output
                            with the record's bank
==========================  ======================================  ============

Pair engine resources
---------------------

One pair engine synthesized on its own (``tests/unit/engine``, ``make -f
tests/unit/engine/Makefile ooc``) takes the cells below. The four engines
take 72 block RAMs, where the specification's unit estimate for the pair
correlation engine has 48, because every lane pair also needs a block for
its delay line. After packing, the LUT4, CCU2C and LUT RAM cells of one
engine take 8,657 logic positions, where that estimate has 5,500 LUTs.

=====================  =====  =================================================
Cell                   Count  Used for
=====================  =====  =================================================
``LUT4``               4,965  logic
``CCU2C``              1,225  carry chains
``TRELLIS_FF``         5,138  registers
``TRELLIS_DPR16X4``       98  op descriptors (49), B line (13), clean
                              tables (36)
``DP16KD``                18  lane tables (12) and delay lines (6), each block
                              shared by two lanes
``MULT18X18D``            24  two per lane
=====================  =====  =================================================

Core to output
--------------

The core writes each event result into a two-entry buffer and flips
``result_tg``. The output domain reads the newest entry when its frame
starts, ``OUT_OFFSET`` machine periods after the slot marker, and treats an
entry whose toggle it has already seen as no event. The write precedes the
read by at least one machine period at every alignment of the core clock,
and the read is done before the next write, so the entry is stable while it
is read.

Machine timing
--------------

``machine_timing`` decodes the command pair and keeps the bunch-crossing,
frame and orbit counters. It sends the slot marker to the core at frame
period ``P`` and the output marker at frame period ``(P + OUT_OFFSET) mod
36``, together with the dead-time level, the START and EC0 commands and the
end of each luminosity section.

Register bus
------------

``reg_decode`` takes the host's ``reg_req_t`` and hands each request to the
one unit whose range holds its address, as ``reg_req_t`` with ``req`` set,
and returns that unit's ``reg_rsp_t``. A unit answers within 64 core cycles,
and the decoder answers ``err`` itself if none does. Units in other domains
carry the request across their own crossing, and answer ``err`` at once while
their domain is in reset or without a clock. A domain's reset is released only
when no access to it is open, and a unit acknowledges a menu write only once
the word is in its memory.

Core ports
----------

``gt_core`` holds the object store, the slot control, the four pair engines
and the cut array, and is the only unit of the core domain that the top
level sees.

======================  ===  =================================================
Port                    Dir  Meaning
======================  ===  =================================================
``clk``, ``rst``        in   core clock and reset
``obj[4]``              in   ``link_obj_t`` from each link
``evt[4]``              in   ``link_evt_t`` from each link
``link_healthy[3:0]``   in   from each link, core domain
``slot_marker_tg``      in   machine-domain toggle, one flip per slot marker
``ec0_tg``              in   machine-domain toggle, one flip per EC0
``sent_tg``             in   output-domain toggle, one flip per record sent
``sent_bank``           in   bank of the last record sent, output domain
``result``              out  ``event_result_t``, stable while ``result_tg`` is
``result_tg``           out  flips once per event result
``bank_writable[1:0]``  out  for the algorithm unit's bank checks
``reg_req``             in   register bus, ranges 0x00000-0x000FF and
                             0x01000-0x031FF
``reg_rsp``             out  register bus answer
======================  ===  =================================================
