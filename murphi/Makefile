# ------------------------------------------------------------------
# Makefile      Murphi models of the frame hand-off and bank swap
# ------------------------------------------------------------------

BUILD   := ../build/murphi
RUN     := python3 run_model.py --build $(BUILD) --threads 4 --limit 300

OVERFLOW := lane buffer overflow, word lost
OWNED    := write into a bank that the output frame still reads
REVERTED := new active bank differs from the configured map
STALE    := new active bank holds an entry never written since reset
OVERRUN  := configuration packet arrived while the last one waits

.PHONY: all handoff bankswap

all: handoff bankswap

# ------------------------------------------------------------------
# Frame hand-off
# ------------------------------------------------------------------

handoff:
	$(RUN) handoff              handoff.m
	$(RUN) handoff_depth3_hold  handoff.m --set FIFO_DEPTH=3 --set HOLDING=true
	$(RUN) handoff_depth3       handoff.m --set FIFO_DEPTH=3 --expect-error "$(OVERFLOW)"
	$(RUN) handoff_depth2_hold  handoff.m --set FIFO_DEPTH=2 --set HOLDING=true --expect-error "$(OVERFLOW)"
	$(RUN) handoff_depth2       handoff.m --set FIFO_DEPTH=2 --expect-error "$(OVERFLOW)"
	$(RUN) handoff_margin5      handoff.m --set MARGIN=5 --expect-error "$(OWNED)"
	$(RUN) handoff_gate_early   handoff.m --set GATE_EARLY=true --expect-error "$(OVERFLOW)"

# ------------------------------------------------------------------
# Connection-memory bank swap
# ------------------------------------------------------------------

bankswap:
	$(RUN) bankswap             bankswap.m
	$(RUN) bankswap_no_copy     bankswap.m --set COPY_ON_SWAP=false --expect-error "$(REVERTED)"
	$(RUN) bankswap_no_clear    bankswap.m --set CLEAR_ON_RESET=false --expect-error "$(STALE)"
	$(RUN) bankswap_swap_inside bankswap.m --set SWAP_ENDS=false --expect-error "$(OVERRUN)"
