012: choice of TENANTS
======================

The first synthesis of ``qos_part`` (run 001) came out at 69,118 logic cells at 16 tenants,
three times the planned 23,000. We then counted the partition at the three sizes that the
requirements accept, to pick the one nearest the plan. Each count is one Yosys run on the same
RTL snapshot (flattened, mapped to the RVT slow-corner cells with ABC at 1,000 ps, macros and the
clock gate as black boxes), so the counts compare the sizes with each other; they are not the
flow's own figures, which run hierarchically and add buffers.

.. list-table::
   :header-rows: 1

   * - TENANTS
     - cells (flops included)
     - flops
   * - 12
     - 50,243
     - 8,606
   * - 16
     - 54,910
     - 9,314
   * - 24
     - 66,364
     - 10,708

Twelve tenants come nearest the planned size, so ``TENANTS`` is 12 in ``qos_part`` and in the
top. The queue regfile then holds 10 entries per tenant. The bench's twelve runs passed at 12
with ``read_gbps`` 128.00, as at 16.

Most of the partition does not scale with the tenants: the 128 tags, the return buffer's state
and the per-source counts stay as they are, which is why the three sizes differ by only 16,000
cells. The flow's synthesis of the later RTL at 12 tenants gives 52,761 logic cells (run 010).

Not done: the throughput at 12 and 24 tenants by a script of our own (the bench runs at the
built size only).
