Runs
====

The table lists each run of the flow with the last stage that it reached.
Slacks are in ps (setup at SS, hold at FF where the run loads it), overflow in
global-route tracks over the derated capacity, and area is the standard-cell
area in um2.

================= ===== =============== ====== ===== ====== ======== ===== ====== ===========
Run               Level Stage reached   WNS    TNS   Hold   Overflow DRC   Area   Commit
================= ===== =============== ====== ===== ====== ======== ===== ====== ===========
rpl_slice_place_1 slice detailed place  +20.5  0     +16.4  n/a      n/a   6,219  uncommitted
rpl_slice_route_1 slice GDS             +22.6  0     +9.9   20,484   48    7,333  uncommitted
================= ===== =============== ====== ===== ====== ======== ===== ====== ===========
