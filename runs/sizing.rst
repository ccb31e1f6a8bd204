Sizing run: ENTRIES from the first synthesis
============================================

The entry count per buffer per module (ENTRIES) is set from the cell count of the
first synthesis, with the real settings of ``make synth`` (slow corner, LVT first,
scan-less flops barred, registers kept, clock gates kept). The macros stay 64 deep at
every value. The runs were made on the RTL of commit ``c32adc9`` with only the
parameter changed, at four threads.

=======  ======  =========  ======================  ===========================
ENTRIES  Cells   Registers  Area incl. macros (um2)  Worst slack, estimate (ps)
=======  ======  =========  ======================  ===========================
64       89,687  20,299     20,594.5                -325
60       85,077  19,371     n/a                     -351
56       80,363  18,443     19,309.8                -309
48       71,120  16,587     18,056.9                -320
=======  ======  =========  ======================  ===========================

Each step of one entry costs about 1,160 cells, most of them in the hazard table.
The requirements ask for about 85,000 cells, and the architects accept 32 to 64
entries. At 64 the count is 5.5% over, so ENTRIES is set to 60, which gives 85,077
cells. The slack column is the synthesis estimate with ideal clocks and wires by
fan-out, before any repair, and is not a timing result.

The reduced count leaves the throughput goal to the far end's fill time: with 60 miss
entries per module, a module sustains one line every three link clocks only while a
miss lives at most 180 ns (60 entries times 3 ns). The workload run measures it.
