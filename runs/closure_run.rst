Closing runs
============

This record follows the whole sign-off of both levels after the fixes of
the closing work (raw resets, scan ports, threshold swap, adc scan
branches, frozen outline). Each run is ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8`` from a fresh clone with
an empty ``build/``, unless said otherwise.

Runs
----

=========  =========  ========================================================
commit     started    outcome
=========  =========  ========================================================
61f6e56    16:49 UTC  stopped at the lane's floorplan: 57.8% of the frozen
                       core at medium synthesis effort, past the floorplan
                       check's 56% within 1.5 points; synthesis moved to high
                       effort (57.5%)
b6e0c14    16:53 UTC  stopped after the top's flow: the scan inputs under the
                       lanes missed shift hold by 9.3 ps at the fast corner
                       (runs section Scan outputs); the inputs' hold hook took
                       them at a margin of 10 ps
66034cc    17:06 UTC  stopped in the top's fill stage: the hook's margins were
                       local to the procedure that the flow sources it in
b51da9e    17:22 UTC  both levels built in 13 minutes; the lane's whole
                       sign-off ended in ``SIGNOFF PASS tsc_lane`` at
                       18:02 UTC; the top's flow had put the scan inputs'
                       delay buffers at each lane's origin, 100 um from its
                       pins, and func setup fell to -146.5 ps, so the top's
                       sign-off was stopped at its start
=========  =========  ========================================================

The lane's layout has not changed since commit b51da9e: the later commits
touch the top's fill-stage hook, its settings and the documents, and the
lane's stamps (``build/flow/stamps``) hold the same checksums.

The top after b51da9e
---------------------

The top was routed again from its clock tree on the placement of run
b51da9e, with the lane of that run, once for each fix of the hook: the
buffers at the pin they serve (commit d776555), ``tdd_rx_en`` among the
delayed inputs (commit c5679d4, after ``hold/shift/FF`` missed by 1.0 ps
from ``tdd_rx_en`` into ``u_align.rx_capture`` in the slack run of d776555)
and the AXI inputs as well (commit 83f9679, after the whole sign-off of
c5679d4 missed ``hold/shift/FF`` by 0.7 ps from ``s_axi_wdata[26]`` into
``u_axi.write_data[26]`` and was stopped). The placement does not
read the hook's settings, so a clean build gives the same placement.
