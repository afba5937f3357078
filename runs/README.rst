Runs
====

Each row is a run that decided something, with its record. Slacks are at
SS in ``func`` mode unless the record says otherwise. Overflow and DRC are
blank for runs that stopped before routing.

================================ ========== ========= ======== ====== ======== ========= ===== ========== ======================
run                              commit     stage     WNS (ps) TNS    hold     overflow  DRC   area um2   record
================================ ========== ========= ======== ====== ======== ========= ===== ========== ======================
lane alone, plan loop            none       synthesis 79.5     0                               693        ``lane_loop.rst``
lane alone, bits register        7529d05    synthesis 139.0    0                               776        ``lane_loop.rst``
whole block, LANES = 4           7529d05    synthesis 1        0                               7,045      ``trial_synthesis.rst``
whole block, LANES = 3           7529d05    synthesis                                          5,590      ``trial_synthesis.rst``
first placement, S = 178.2 um    4ec3471    placement 39.2     0      -6.2                     8,487      ``first_placement.rst``
================================ ========== ========= ======== ====== ======== ========= ===== ========== ======================
