PE_COUNT from the first synthesis
=================================

The specification asks for the ``PE_COUNT`` (24 to 36, a multiple of 4) that
brings each cluster nearest 16,500 cells at its first synthesis. We
synthesized ``pe_cluster`` at the slow corner (ss_100C_1v60, 12.12 ns) with
the committed synthesis script, registers kept as written, at 32 and 36 PEs:

=========  ======  =========  ========================  ======================
PE_COUNT   cells   registers  area with the bank (um2)  distance from 16,500
=========  ======  =========  ========================  ======================
32         14,507  3,223      430,960                   1,993
36         16,236  3,603      448,846                   264
=========  ======  =========  ========================  ======================

About 430 cells a PE. We set ``PE_COUNT`` to 36. With the full 8,192-level
reference a chunk then takes 57 tiles of 144 positions, and every bank holds
exactly 512 words (56 full tiles of 9 words and 8 words of the last tile).
The top's bench measured ``FIGURE chunk_cycles 14744`` (``+test=workload``),
against 16,520 at 32 PEs and the limit of 26,000.

An earlier synthesis with a first version of the script gave 15,785 cells at
32 PEs and 17,738 at 36, which would have kept 32. The counts above come from
the script as committed, which is the one the flow runs.
