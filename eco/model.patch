--- a/model/prbx_model.py
+++ b/model/prbx_model.py
@@ -226,13 +226,15 @@
 
     # RESPONSES
     def respond(self, beat, data, mask=(1 << 64) - 1):
+        """True when the response is taken, False when the full queue drops it."""
         if self.rsp_hold:
-            if len(self.rsp_queue) < 8:
-                self.rsp_queue.append((beat, data, mask, False, False))
-            else:
+            if len(self.rsp_queue) >= 8:
                 self.count(RSP_DROPPED)
+                return False
+            self.rsp_queue.append((beat, data, mask, False, False))
         else:
             self.responses.append((beat, data, mask, self.rsp_timed, False))
+        return True
 
     def hold_responses(self, hold):
         self.rsp_hold = hold
@@ -389,7 +391,9 @@
                 self.write(address, value)
                 self.respond(last_beat, 0x81 | (tag << 8) | (address << 16))
             elif opcode == REGISTER_READ:
-                self.respond(last_beat, 0x82 | (tag << 8) | (address << 16) | (self.read(address) << 32))
+                taken = self.respond(last_beat, 0x82 | (tag << 8) | (address << 16) | (self.read(address) << 32))
+                if taken and address in self.counters:
+                    self.counters[address] = 0
             else:
                 self.respond(last_beat, 0xFF | (tag << 8), 0xFFFF)
             offset += 16
