Lane count
==========

The top was synthesized at ``LANES`` = 4, 5 and 6 with the flow's synthesis
script and the ``func`` constraints (``make lanes``). The RTL was that
of commit ``ab097c0``, 18 files whose contents in the order of
``design.json`` have the SHA-256 ``e949fd5b48db652a``. Cells are
counted in the flat netlist by the unit that their name begins with, macros
left out; registers are in brackets.

=====================  ===============  ===============  ===============
unit                   LANES=4          LANES=5          LANES=6
=====================  ===============  ===============  ===============
``ctu_ingress``        3,585 (980)      3,832 (980)      3,803 (980)
``ctu_config``         418 (99)         419 (99)         418 (99)
``ctu_sequencer``      652 (186)        686 (188)        709 (188)
``ctu_factor_loader``  59 (19)          59 (19)          64 (19)
``ctu_lane_array``     28,144 (5,885)   34,961 (6,601)   40,247 (7,185)
``ctu_solver``         8,011 (857)      8,000 (857)      8,216 (857)
``ctu_inv_store``      6,482 (2,158)    6,488 (2,158)    6,459 (2,158)
``ctu_delta_store``    2,774 (904)      2,765 (904)      2,784 (904)
``ctu_out_stream``     3,603 (1,185)    3,617 (1,185)    3,796 (1,185)
``ctu_mbist``          222 (53)         227 (53)         224 (53)
``ctu_reset_sync``     5 (3)            4 (3)            4 (3)
ctu (own cells)        818 (0)          884 (0)          843 (0)
one ``ctu_mac_lane``   4,509            4,851            4,595
total                  54,773 (12,329)  61,942 (13,047)  67,567 (13,631)
=====================  ===============  ===============  ===============

Four lanes come nearest to the planned 50,000 cells, 10% over it; each further
lane adds about 6,400 cells, of which some 4,600 are the MAC lane itself and
the rest its share of the operand flops and register files. The flow builds
four lanes.

Synthesis estimated the four-lane netlist to meet 1,000 ps by 2 ps and the
five-lane one by 1 ps, and missed it by 12 ps with six lanes, where a lane's
accumulator was the latest path. The totals moved by a few hundred cells
between the edits of the RTL made while this flow was built, well short of
what would change the choice.
