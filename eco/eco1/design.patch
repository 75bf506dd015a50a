A reset run on the attributes case

--- a/design.json
+++ b/design.json
@@ -61,7 +61,8 @@
       "+test=interleave +case=refill +latency_ns=20 +seed=8",
       "+test=backpressure +case=frames +seed=9",
       "+test=reset +case=frames +latency_ns=100 +seed=10",
-      "+test=grid +arready_percent=40 +seed=11"
+      "+test=grid +arready_percent=40 +seed=11",
+      "+test=reset +case=attributes +seed=12"
     ]
   },
   "spec": "doc/spec.rst",
