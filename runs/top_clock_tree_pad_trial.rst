Top clock tree trial: port flops at the mean arrival
====================================================

The top's clock tree stage was run again on the placement of commit 0266be6 in a scratch folder, with the bank's
timing view from the first routed bank, to see why the top missed hold on its lookup inputs. The figures are trial
figures, not the top's build.

The register tree that the tree builder made reached the north strip last. At the slow corner, before any balancing::

   region   flops   p5      mean    p95     (ps)
   spine    5,783   416.3   434.4   464.2
   west     1,427   425.6   447.8   458.0
   south       47   435.8   440.5   456.3
   north      146   498.0   513.4   522.5

The lookup and update port flops therefore sat 75 ps after the mean, while the port budgets count from the mean, and
the input hold checks paid for it. Neither dropping the tree builder's obstruction awareness nor its level balancing
changed the arrivals, and smaller sink clusters moved the north strip by 16 ps only.

The stage now walks the tree from its root and delays each subtree whose sinks all arrive before the north strip
(BUFx4 pad buffers at the subtree's input, until its mean is within 10 ps), and looks inside the subtrees that reach the
north strip. On the trial, 61 pad buffers moved the mean from 438.6 to 513.6 ps against the north strip's 513.4 ps,
with 90% of the flops between 495.8 and 533.6 ps. The bank clock trunk, repeated every 100 um with BUFx16f instead of
every 50 um with BUFx12f, reached the bank pins at 302 ps instead of 335 ps::

   cts: registers 582.7 ps, bank pins 302.1 ps plus 276.8 ps inside, difference -3.8 ps
   cts before repair slow: setup -411.6 ps, tns -2622.9 ps, hold -87.1 ps
   cts slow: setup 2.3 ps, tns 0.0 ps, hold 12.6 ps
   cts fast: setup 172.5 ps, tns 0.0 ps, hold 6.5 ps
   [INFO RSZ-0032] Inserted 7757 hold buffers.

Hold now closes at the tree (+6.5 ps fast, from -19.0 ps with the same repair), and the reset input no longer misses
setup (the asynchronous resets count from the clock source). The register latency of about 580 ps remains, set by the
trunk and the bank's own 277 ps of insertion, and it still costs about 7,700 hold buffers at the 5% derates.
