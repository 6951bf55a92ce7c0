# protocol models, run by hand outside CI

MODEL_NAMES := merge_events hit_store_join
MODEL_BUILD := build/model

# the merge model has no cycle but the idle one, so a stuck state is a deadlock;
# the join model checks its liveness property instead
model_deadlock_merge_events := stuck
model_deadlock_hit_store_join := off

.PHONY: model

model: $(MODEL_NAMES:%=murphi-%)

murphi-%: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --colour off --deadlock-detection $(model_deadlock_$*) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log
