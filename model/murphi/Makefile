# Ring model checking with rumur

export BUILD ?= $(CURDIR)/../../build/murphi
export THREADS ?= 4
export LIMIT ?= 300

D7 = WORDS=11,DEPTH=7,CHUNK_MIN=3,CHUNK_MAX=3
D8 = WORDS=12,DEPTH=8,CHUNK_MIN=4,CHUNK_MAX=4

.PHONY: model clean

model:
	./check_run.sh pass messages_k2 ring_messages stuck ""
	./check_run.sh pass messages_k3 ring_messages stuck CHUNK=3,WORDS=7
	./check_run.sh pass pipeline_d4 ring_pipeline off ""
	./check_run.sh pass pipeline_d7 ring_pipeline off $(D7)
	./check_run.sh pass pipeline_d8 ring_pipeline off $(D8)

	# known-bad rules, each must be caught with its own message
	./check_run.sh fail messages_no_idle_gate ring_messages stuck NO_IDLE_GATE=1 \
	  "request reaches the read master while it discards"
	./check_run.sh fail messages_idle_high ring_messages stuck IDLE_RESETS_HIGH=1 \
	  "request reaches the read master while it discards"
	./check_run.sh fail pipeline_room_rule ring_pipeline off $(D8),ROOM_RULE=1 \
	  "voxel flagged as overflow can be served"
	./check_run.sh fail pipeline_unclipped ring_pipeline off $(D7),UNCLIPPED_FETCH=1 \
	  "lookup waits for a word that is never fetched"

clean:
	rm -rf $(BUILD)
