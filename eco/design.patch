--- a/design.json
+++ b/design.json
@@ -58,10 +58,10 @@
     "seconds": 12,
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=tandem +seed=2",
+      "+test=warmup,tandem +seed=2",
       "+test=short +seed=3",
       "+test=chunks +seed=4",
-      "+test=extremes +seed=5",
+      "+test=range,extremes +seed=5",
       "+test=backpressure +seed=6",
       "+test=registers +seed=7",
       "+test=ring_reset +seed=8",
