0001-replay-refused-allocation-renews-stream.patch
0002-bench-slots-learning-pace.patch
0003-bench-yield-tag-and-pace.patch
