# The change's testbench runs: every run of the release, in its order, and the new tests after three of them,
# since sign-off takes twelve runs at most. Dropped recovery requests, IRQ_STATUS[2], its enable and ahb_irq
# follow the table commands and the two resets; the ID of revision 0x01 follows the first.
+test=workload
+test=latency
+test=header_dense
+test=model_cases
+test=fields
+test=bank +then=counterexamples
+test=commands +then=drop_flag,revision
+test=core_reset +then=drop_resets
+test=fabric_reset +then=drop_irq,drop_meet
+test=malformed
+test=backpressure
+test=mixed
