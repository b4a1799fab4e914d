+test=clip_channels +seed=14
+test=clip_codes +seed=15
+test=clip_take +seed=16
+test=clip_clear +seed=17 +ring_period_ns=40.7
+test=clip_resets +seed=18
