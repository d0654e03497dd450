# Protocol models, checked with rumur outside CI
RUN = ./run.sh

CHECKS = store_slots store_slots_four store_slots_two_slots store_slots_late_words store_slots_early_rejoin \
  store_slots_stale_commit store_slots_open_after_release \
  slot_control slot_control_mask_deadline slot_control_late_mask \
  slot_control_late_latch slot_control_broadcast_tag slot_control_active_bank \
  slot_control_first_old_record slot_control_short_hold slot_control_long_hold slot_control_drain \
  slot_control_posted_write slot_control_one_buffer \
  host_replay host_replay_two_resets host_replay_any_new host_replay_no_session \
  host_replay_any_session host_replay_no_domain_reset host_replay_early_release

model: $(CHECKS)

# object store slots
store_slots:
	$(RUN) $@ store_slots.m pass
store_slots_four:
	$(RUN) $@ store_slots.m pass SLOTS=4
store_slots_two_slots:
	$(RUN) $@ store_slots.m "slot reused before its reduction" SLOTS=2
store_slots_late_words:
	$(RUN) $@ store_slots.m "object written to the slot being read" DROP_LATE=false
store_slots_early_rejoin:
	$(RUN) $@ store_slots.m "object word outside a packet" RESET_HANDSHAKE=false
store_slots_stale_commit:
	$(RUN) $@ store_slots.m "unexpected message before the trailer" RESET_CLEARS_COMMIT=false
store_slots_open_after_release:
	$(RUN) $@ store_slots.m "no writer holds a free slot" CLOSE_AT_REDUCTION=false

# slot control pipeline
slot_control:
	$(RUN) $@ slot_control.m pass
slot_control_mask_deadline:
	$(RUN) $@ slot_control.m pass MASK_LATE_T=86
slot_control_late_mask:
	$(RUN) $@ slot_control.m "mask not ready at the reduction" MASK_LATE_T=87
slot_control_late_latch:
	$(RUN) $@ slot_control.m "program of another bank" LATCH_AT_PREFETCH=false
slot_control_broadcast_tag:
	$(RUN) $@ slot_control.m "mask not ready at the reduction" RED_OWN_TAG=false
slot_control_active_bank:
	$(RUN) $@ slot_control.m "mask not ready at the reduction" RED_OWN_BANK=false
slot_control_first_old_record:
	$(RUN) $@ slot_control.m "old bank not writable while it has events in flight" SWAP_HOLD=0 NEW_BANK_RECORD=false
slot_control_short_hold:
	$(RUN) $@ slot_control.m "old bank not writable while it has events in flight" SWAP_HOLD=1 NEW_BANK_RECORD=false
slot_control_long_hold:
	$(RUN) $@ slot_control.m "swap not complete four slots after it took effect" SWAP_HOLD=4
slot_control_drain:
	$(RUN) $@ slot_control.m "swap completes" DRAIN_BEFORE_SWAP=true CHECK_COVERS=false
slot_control_posted_write:
	$(RUN) $@ slot_control.m "host write reached a bank in use" ACK_AFTER_APPLY=false
slot_control_one_buffer:
	$(RUN) $@ slot_control.m "held results overwritten before their reduction" HOLD_BUFFERS=1

# host port replay rules
host_replay:
	$(RUN) $@ host_replay.m pass
host_replay_two_resets:
	$(RUN) $@ host_replay.m pass BOARD_RESETS=2 SESSIONS=3
host_replay_any_new:
	$(RUN) $@ host_replay.m "request carried out twice in one session" STRICT_SEQUENCE=false
host_replay_no_session:
	$(RUN) $@ host_replay.m "request from before a board reset carried out" CHECK_SESSION=false
host_replay_any_session:
	$(RUN) $@ host_replay.m "request carried out twice in one session" BOARD_RESETS=2 SESSIONS=3 ADOPT_OWN_ONLY=false
host_replay_no_domain_reset:
	$(RUN) $@ host_replay.m "late completion after an error reply" RESET_ON_CLOCK_LOSS=false
host_replay_early_release:
	$(RUN) $@ host_replay.m "late completion after an error reply" RELEASE_WHEN_IDLE=false

.PHONY: model $(CHECKS)
