# the write-clear cases as a run of their own, for eco/bench.mk: each case alone on release 1.3's RTL,
# where it must fail, and the saturation case on the patched copy; the sign-off runs take the rest
# in the registers run
+test=counter_clear +seed=13
