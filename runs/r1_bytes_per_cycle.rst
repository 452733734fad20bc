==========================================
R1: Lane Size Against Bytes Hashed a Cycle
==========================================

The plan sets ``BYTES_PER_CYCLE`` once, after the first synthesis, to the accepted value
whose lane comes nearest the estimate of 25,000 cells. The lane RTL of commit 5814630 was
synthesized at each accepted value (``make synth-sweep``: SS libraries, RVT and LVT, 10%
late derate in synthesis, registers kept). The results are given in the following table.

===== ====== ==================== ===================
Value Cells  Distance from 25,000 Synthesis estimate
===== ====== ==================== ===================
3     31,101 6,101                clock met
4     33,859 8,859                clock met
5     36,384 11,384               11 ps short
6     38,913 13,913               61 ps short
===== ====== ==================== ===================

Value 3 was chosen (commit e0d1de3). Every value is over the estimate, because the
tag array (2,048 flops), the quartile search, the registered increments and the record
queue hold about 6,200 flops against about 5,300 planned. Nothing was added or removed
to approach the estimate.

At 3 bytes a cycle all ten cluster runs pass and the workload run still measures
15.85 bytes a cycle (goal 15.0), because eight lanes of 3 bytes give 24 bytes a cycle
of capacity against 16 at the ingress. The lane bench's rate check assumed 4 bytes a
cycle and was made to follow the package value. It also counted a segment of 64 bytes
as 21.3 cycles, while every segment starts a new cycle, so it now allows 22.

Not run: timing of the values 5 and 6 beyond synthesis.
