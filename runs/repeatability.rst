Repeatability across machines
=============================

Release 1.0 was built from a clean checkout of commit 4760c45 on a 15-core Intel Xeon
machine. Commit 9fc8632, whose flow is the same for every build step, was later built
from a clean checkout on two 15-core AMD EPYC machines, once on each. Both partitions
came out with the same slacks, power and drop on all three machines. The top did not:
its figures on the two EPYC machines agree with each other and differ from the Xeon
build's.

Same kind of machine
--------------------

The second EPYC build (``make signoff NUM_THREADS=8`` in a fresh clone with an empty
build folder) gave the first EPYC build's figures at every stage that the two can be
compared on, from synthesis to the flat timing:

.. list-table::
   :header-rows: 1

   * - Top figure, from the stage logs
     - first EPYC build
     - second EPYC build
   * - synth.v md5, top / bank / mapper
     - dc58bb49 / 23cd846e / 257f4196
     - dc58bb49 / 23cd846e / 257f4196
   * - global placement: last iteration, final placement area
     - 632, 1,807.36 um² (+0.87%)
     - 632, 1,807.36 um² (+0.87%)
   * - detailed placement HPWL
     - 148,846.1 um
     - 148,846.1 um
   * - after the tree: HPWL, clock buffers created
     - 151,854.9 um, 180 + 3 + 9 + 13
     - 151,854.9 um, 180 + 3 + 9 + 13
   * - global route wire, vias
     - 182,530 um, 106,446
     - 182,530 um, 106,446
   * - detailed route wire
     - 157,542 um
     - 157,542 um
   * - flat hold FF, func / shift
     - +3.0 / +2.2 ps
     - +3.0 / +2.2 ps
   * - registers off the mean, SS / FF
     - 35.4 / 29.1 ps
     - 35.4 / 29.1 ps
   * - boundary skew, SS / FF
     - 51.6 / 42.7 ps
     - 51.6 / 42.7 ps

A rerun of the mapper's detailed route on the second machine, from its own global
route database at the same eight threads, gave the same routing to the last
coordinate (routing sum 5cbc3083 both times, 145,736 um). Address-space
randomization is on, so no result of the flow follows the order of memory addresses.

Where the two kinds part
------------------------

The Xeon build's folder went with that machine and its logs were not kept, so the
first stage at which the top parts cannot be read from logs. The figures that were
kept show one difference before the top starts. The mapper's routed wire in
sign-off's report was 145,737 um on the Xeon and 145,741 um on EPYC, with every slack,
the power and the drop unchanged, while the bank routed to 265,482 um on both. The
mapper's routed database reaches the top through its views (Liberty at three corners,
the clock arrival files and the abstract).

The top's build turns any change in those views into another layout. Its global
placement is timing driven: twice during placement it sizes and buffers the netlist
virtually and reweights nets by slack, and every later step starts from that
placement. A copy of the second EPYC build's top, rerun from the floorplan with a
single value of the mapper's slow Liberty changed in its last digit (the rise
``min_clock_tree_path`` of ``clk``, 173.75659 to 173.75660 ps), came out as follows:

.. list-table::
   :header-rows: 1

   * - Top stage (stage-figures line)
     - build
     - one view value changed by 0.00001 ps
   * - floorplan, pdn, scan
     - placement sums 2a18cd62, 2a18cd62, 71c4e358
     - the same
   * - global placement: instances, HPWL
     - 15,486, 148,145.0 um
     - 15,489, 147,963.5 um
   * - global placement sum
     - 1792a78b
     - f29367cf

The cause is therefore in the tools' arithmetic on the other CPU, not in the flow.
Two builds of commit 9fc8632 on one kind of machine agreed at every stage, but the
two release 1.2 builds later did not: with equal content stamps up to the global
route, the mapper's global route ended 1 um apart and its detailed route differed
(README, Repeatability; runs/repeatability-1.2.txt). A build therefore does not
repeat to the last digit on one kind of machine either, and the statement made here
from the 9fc8632 builds alone no longer holds. The flow sets no run-time limit, and the second EPYC build ran
beside other jobs (a load of up to 38 on 15 cores) and still repeated the first. A
result that differs in its last digit on the other CPU, such as a library routine
that takes other instructions there, is enough. It showed first in the mapper's
detailed route, as far as the kept figures tell, and the top's timing-driven
placement carries a difference of any size in its partitions' views, or in its own
steps, into a different top. Which routine it was could not be found without the
other machine. Rounding the views would not make the top repeat, since a routing
change of a few microns moves some arc across any rounding step.

Each stage's log now ends with one line of figures (``stage-figures LEVEL STAGE:``),
with sums of the placement and of the routing as the DEF gives them. ``make
stage-figures`` prints the same lines from the saved databases of any build. Two
builds can be compared from their logs and the first stage that differs read off.

How far the figures moved
-------------------------

.. list-table::
   :header-rows: 1

   * - Top figure
     - Xeon, 4760c45
     - EPYC, 9fc8632
     - moved
   * - setup SS / hold FF, partitions by their views
     - +76.8 / +9.3 ps
     - +87.3 / +8.4 ps
     - 10.5 / 0.9 ps
   * - cell area, routed wire
     - 1,520.2 um², 155,387 um
     - 1,549.9 um², 157,544 um
     - 2.0%, 1.4%
   * - unjudged DRC markers, SLVT share
     - 153,843, 10.8%
     - 154,080, 10.7%
     - 0.2%, 0.1 point
   * - flat hold FF, func / shift
     - +3.8 / +5.0 ps
     - +3.0 / +2.2 ps
     - 0.8 / 2.8 ps
   * - registers off the mean, SS / FF
     - 31.1 / 31.7 ps
     - 35.4 / 29.1 ps
     - 4.3 / 2.6 ps
   * - boundary skew, SS / FF
     - 49.3 / 46.0 ps
     - 51.6 / 42.7 ps
     - 2.3 / 3.3 ps

The partitions' slacks, power and drop did not move. The flat hold margin held on
both kinds of machine, at +2.2 ps at the least.
