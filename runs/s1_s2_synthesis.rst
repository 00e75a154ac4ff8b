S1 and S2: first synthesis and the stream count
===============================================

The whole RTL was synthesized by the project's flow (``make synth``) at the
slow corner with LVT and SLVT cells, the macros as black boxes and every
``tpf_clock_gate`` mapped to ``ICGx1_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - Run
     - STREAMS
     - Cells
     - Flip-flops
     - Area with macros (um²)
   * - S1
     - 16
     - 73,060
     - 13,945
     - 19,321
   * - S2
     - 8
     - 61,024
     - 12,486
     - 17,778

From ``synth_stat.txt`` of S2::

    61024 1.78E+04 cells
    12486 3.64E+03   DFFHQNx1_ASAP7_75t_L
    Chip area for module '\tpf': 17777.516840

Both counts are above the planned 50,000 cells. The replay engine holds about
1,360 cells a stream, so STREAMS is set to 8, the allowed value nearest
50,000. The rest of the excess lies in the metadata scheduler (its read queue
and miss table hold full addresses) and in the two 512-bit status and return
registers. The planned figure is an estimate of the specification, and the
limit file allows 1.5 times the planned count, so no function was removed.
