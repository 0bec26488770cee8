r01b: sizing the lane count
===========================

The plan sets the lane count from the final placed cell count: of the allowed values
(12, 16, 20), the one whose count after placement, the clock tree and hold repair comes
nearest to 50,000. We counted at synthesis, then took the placed design of each lane
count through a trial clock tree and hold repair at SS and FF. The trial used the stock
tree builder with no macro clock handling, so its hold count is high (the memories'
clock pins landed about 200 ps before the registers), and it is a trial only: nothing of
it is committed or signed off.

=============================  ===========  ===========
stage                          16 lanes     20 lanes
=============================  ===========  ===========
synthesis, cells               28,448       31,007
synthesis, registers           8,526        8,955
after placement and repair     30,603       33,392
after the clock tree           31,319       33,945
after setup and hold repair    36,735       39,565
hold buffers inserted          5,416        5,786
setup WNS after placement      +18.5 ps     +42.1 ps
=============================  ===========  ===========

Neither count reaches 50,000, and routing adds little on ASAP7, so 20 lanes is nearest.
A better clock tree (the memories' clock pins on the register tree) will lower the hold
count, which moves both columns further from 50,000 but does not change the order.

With 20 lanes a pass covers 20 candidates, a block takes 68 passes, and the workload
run of the testbench prints ``FIGURE block_cycles 546`` (682 at 16 lanes). At 3,600
blocks a 2560x1440 frame then takes 1.97 ms against the 4.17 ms allowed at 240
frames/s. The outline follows the 20-lane synthesis: 4,987.5 um2 of standard cells,
core 242.78 x 160.65 um at 45.9% starting utilization.

We keep the design at 20 lanes and add no logic to reach a size. The window reads three
16-pixel words a cycle at 20 lanes, from three distinct ring banks.

Not run: routing, extraction and sign-off timing of either trial.
