# ----------------------------------------------------------------------
# model.mk  Murphi checks of the register transport
# ----------------------------------------------------------------------

MURPHI       := formal/murphi
MURPHI_CHECK := sh $(MURPHI)/check.sh

.PHONY: model model-original

# Session rule and engine must pass. The other runs must each report the
# named property, which shows the checks can fail.
model:
	$(MURPHI_CHECK) $(MURPHI)/regproto.m regproto pass CHECK_LIVENESS=false
	$(MURPHI_CHECK) $(MURPHI)/regproto.m regproto_live pass SLOTS=2
	$(MURPHI_CHECK) $(MURPHI)/regengine.m regengine pass
	$(MURPHI_CHECK) $(MURPHI)/regproto.m regproto_quiet1 "request of an older session" QUIET_LIFETIMES=1
	$(MURPHI_CHECK) $(MURPHI)/regengine.m regengine_nocheckstall "check differs from the atomic rule" STALL_CHECK=false
	$(MURPHI_CHECK) $(MURPHI)/regengine.m regengine_notxstall "reply differs from the atomic rule" STALL_TX=false
	$(MURPHI_CHECK) $(MURPHI)/regproto_original.m original_restart "host retry is answered" BOARD_RESETS=0 REBOOTS=0
	$(MURPHI_CHECK) $(MURPHI)/regproto_original.m original_reboot "request executed twice" HOST_RESTARTS=0 BOARD_RESETS=0
	$(MURPHI_CHECK) $(MURPHI)/regproto_original.m original_reset "request sent before the board reset executed" HOST_RESTARTS=0 REBOOTS=0
	$(MURPHI_CHECK) $(MURPHI)/regproto_original.m original_wrap "request executed twice" HOST_RESTARTS=0 BOARD_RESETS=0 REBOOTS=0

# The sequence-only rule, expected to fail
model-original:
	$(MURPHI_CHECK) $(MURPHI)/regproto_original.m original pass
