--- a/model/rss_model.py
+++ b/model/rss_model.py
@@ -367,7 +367,7 @@
 
     def register_value(self, address):
         if address == ID:
-            return 0x1550 | (self.slices << 16) | (0x10 << 20)
+            return 0x1550 | (self.slices << 16) | (0x12 << 20)
         if address == TIMEOUT:
             return self.timeout_period
         if address in self.counters:
--- a/model/test_rss_model.py
+++ b/model/test_rss_model.py
@@ -210,7 +210,7 @@
 def test_register_reads():
     model = m.RssModel()
     response = model.request([m.header(m.REGISTER_READ, tag=9, index=m.ID)])
-    assert response == [m.REGISTER_READ | (9 << 8), 0x01041550]
+    assert response == [m.REGISTER_READ | (9 << 8), 0x01241550]
     response = model.request([m.header(m.REGISTER_READ, index=m.TIMEOUT)])
     assert response[1] == 4096
 
