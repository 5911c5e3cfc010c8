Runs
====

Each run that decided something has a record here. Slack is at the slow
corner with 5% derate and 25 ps setup uncertainty. Placement runs have ideal
clocks.

=====  ====================  =======  ========  =========  ========  =========  =====  ===========
run    stage reached         commit   WNS (ps)  TNS (ps)   hold (ps)  overflow   DRC    area (um2)
=====  ====================  =======  ========  =========  ========  =========  =====  ===========
r01    tile synthesis x 4    f195009  +5.7      0          n/a       n/a        n/a    3,890 (15)
=====  ====================  =======  ========  =========  ========  =========  =====  ===========
