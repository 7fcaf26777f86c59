Top crossings and structure
===========================

The sign-off checks ``crossings`` and ``structure`` were run on the placed
top (``--only crossings,structure`` on ``build/flow/linth_rts/8_place.def``).
They read the netlist written from the layout, so their items hold for the
placed design only.

The first run listed 244 crossings with no entry and three unread inputs::

    fail unread_input: efree_tail[10], efree_tail[11], efree_tail[9]
    fail unlisted/func: 244 crossings with no [[crossing]] entry

The unread inputs are the bank bits of a returned chain's tail, which equal
those of its head, and are allowed with that reason. The crossings were
listed as the ring master's handshake (synchroniser), its held request and
response data (qualified), and the two resets (reset, functional mode only).
The second run passed ``structure`` and five of six items of ``crossings``::

    fail reset/rst_n: ring_rst_n to u_ring_side.pending: stage 1 of 2 (u_ring_side.pending)
         must feed one flip-flop of its own clock and nothing else, ...

The scan bypass of ``reset_sync`` (``scan_mode ? rst_n : stage2``) is mapped
to an ``OA222`` with a consensus term, so that it cannot glitch. That term
keeps ``rst_n`` and ``ring_rst_n`` joined to the synchronized resets even
with ``scan_mode`` at 0, and the check sees the raw reset reach the
registers that the synchronized reset clears. The kit has no mux cell. The
fix lies in ``reset_sync``, for example with the bypass written as
``stage2 | (scan_mode & rst_n)``, which is the same function while ``rst_n``
clears ``stage2``, and which no consensus term needs.

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - crossings
   * - without entries
     - fail (3 unread inputs)
     - fail (244 unlisted)
   * - with entries
     - pass
     - fail (raw reset through the bypass)
