# the change's runs with the fabric reset run replaced by a run of new tests
+test=workload
+test=latency
+test=header_dense
+test=model_cases
+test=fields
+test=bank +then=counterexamples
+test=commands +then=drop_flag,revision
+test=core_reset +then=drop_resets
+test=malformed
+test=backpressure
+test=mixed
+test=drop_irq +then=drop_meet
