# Protocol models of the slice ordering and replay rules, checked with rumur.
# Each variant switches one rule off and must still show its counterexample.

.PHONY: model
model:
	sh model/murphi/check.sh model/murphi/vmu_messages.m messages stuck ""
	sh model/murphi/check.sh model/murphi/vmu_messages.m messages_two_commands stuck "" CMD_LIMIT=2 MT_LIMIT=2
	sh model/murphi/check.sh model/murphi/vmu_arbiter.m arbiter off ""
	sh model/murphi/check.sh model/murphi/vmu_arbiter.m arbiter_shared_bank off "" WORDS=3 MT_LIMIT=2
	sh model/murphi/check.sh model/murphi/vmu_messages.m messages_no_epoch_wait stuck "still outside the slice" EPOCH_WAIT=false
	sh model/murphi/check.sh model/murphi/vmu_messages.m messages_no_range_hold stuck "ahead of an older stream row" RANGE_HOLD=false
	sh model/murphi/check.sh model/murphi/vmu_messages.m messages_rule3_held_only stuck "value other than the reference" RULE3_ANY_WAITING=false
	sh model/murphi/check.sh model/murphi/vmu_arbiter.m arbiter_rule3_held_only off "value other than the reference" RULE3_ANY_WAITING=false
	sh model/murphi/check.sh model/murphi/vmu_arbiter.m arbiter_rule3_held_only_full_stores off "value other than the reference" RULE3_ANY_WAITING=false STREAM_RMW=false
