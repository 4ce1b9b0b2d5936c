Synthesis of the top
====================

Runs ``top-synth-1`` (commit c54d8e3) and ``top-synth-2`` (commit 7dd98c4),
``make LEVEL=register_store synth`` with ``store_slice`` and the output-store macros as black boxes.

The plan estimated 16,000 cells for the top's own logic. The first synthesis gave 44,151 cells,
9,167 of them flip-flops, and 5,975 um2 of cells. The largest parts are the 64 in-flight places
(about 3,100 flip-flops), the pool (about 1,600), the attribute write queue (about 1,000), and the
eligibility compares of 16 task heads against their four in-flight places (about 8,800 cells). The
measured figure replaces the estimate in the specification. It lies under the sign-off ceiling of
1.5 times the configured 32,000 cells.

The worst synthesis path was ``dec_instr[93]`` (the task slot) to the pool's head registers, 12 to
13 levels and +79.8 ps before wires, against the 375 ps input budget. Commit 7dd98c4 registers the
decoder port. The second synthesis gave 46,421 cells (9,465 flip-flops), no ``dec_`` path among the
worst, and a worst path of +127.1 ps from ``alu_ready``, which only passes through the top to the
slices. Synthesis timing has no wires, and the paths from the slices' report ports (``cmp_``,
``rd_``, ``iss_credit``, ``ow_``) are not checked there, since the slices are black boxes.
