# Murphi models of the copy protocol and the return pipeline, checked with rumur

MODEL_RUN := sh model/run.sh
MODEL_PROBE := MODEL_THREADS=1 sh model/run.sh

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found (install the rumur package)" >&2; exit 1; }
	$(MODEL_RUN) model/protocol.m protocol pass RESETS=0
	$(MODEL_RUN) model/protocol.m protocol_reset pass COPIES=3 OTHER_COPIES=0
	$(MODEL_RUN) model/return_pipe.m return_pipe pass
	$(MODEL_RUN) model/return_pipe.m return_pipe_stream pass TAGS=8 WINDOW=4 STREAM=true
	$(MODEL_PROBE) model/protocol.m probe_small_pool "deadlock" RESETS=0 COPIES=1 MCAST_TAGS=2
	$(MODEL_PROBE) model/protocol.m probe_stale_return "return for a tag that is not outstanding" PROBE=1
	$(MODEL_PROBE) model/protocol.m probe_stale_credit "request credits within limit" PROBE=2
	$(MODEL_PROBE) model/protocol.m probe_unicast_order "unicast copies landed out of command order" PROBE=3
	$(MODEL_PROBE) model/return_pipe.m probe_window_3 "bubble in the streaming pipeline" TAGS=8 WINDOW=3 STREAM=true
	$(MODEL_PROBE) model/return_pipe.m probe_error_bit "sector picked with another sector's error flag" PROBE=1
	$(MODEL_PROBE) model/return_pipe.m probe_barrier_clear "barrier totals exact when drained" PROBE=2
