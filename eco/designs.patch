--- a/designs/ebe_lane.json
+++ b/designs/ebe_lane.json
@@ -41,7 +41,9 @@
       "+test=config",
       "+test=overflow",
       "+test=resets",
-      "+test=bands"
+      "+test=bands",
+      "+test=solder",
+      "+test=equal"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/ebe_top.json
+++ b/designs/ebe_top.json
@@ -65,7 +65,8 @@
       "+test=overflow",
       "+test=resets",
       "+test=bands",
-      "+test=deadline"
+      "+test=deadline",
+      "+test=solder"
     ]
   },
   "spec": "doc/specification.rst",
