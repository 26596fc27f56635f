====
Runs
====

Each row is one run of the flow at the commit named. From r06 on, stages
whose inputs had not changed were taken from the previous run.
Slack is in ns at the slow corner (setup) and at both corners (hold), with ideal
clocks before the clock tree and estimated wires before routing. From r05 on it
is the sign-off command's, with extracted wires, except where the stage
column says otherwise; DRC is the router's count. Area is the
standard-cell area in um2 without fill (for r01, the sum over units mapped one
by one). An empty cell means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold slow / fast
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - r01
     - 3dbdf53
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 34,240
     - 628,712
     - `r01 <r01-trial-synthesis.rst>`_
   * - r02
     - 08383c9
     - placement
     - -9.885
     - -1,746.2
     - -0.032 / -0.037
     - 
     - 
     - 34,152
     - 
     - `r02 <r02-first-placement.rst>`_
   * - r03
     - ac4fe51
     - placement
     - -0.992
     - -120.5
     - -0.153 / -0.073
     - 
     - 
     - 
     - 
     - `r02 <r02-first-placement.rst>`_
   * - r04
     - 3dbdf53
     - global route
     - +0.105
     - 0.0
     - -0.347 / -0.151
     - 0
     - 
     - 35,805
     - 671,932
     - `r04 <r04-placement-closed.rst>`_
   * - r05
     - f1c2c44
     - GDS and sign-off
     - -0.730
     - -4.213
     - met / -0.001
     - 0
     - 0
     - 40,030
     - 764,285
     - `r05 <r05-first-signoff.rst>`_
   * - r06
     - 4618d1b
     - GDS and sign-off
     - -0.098
     - -0.252
     - met / +0.070
     - 0
     - 0
     - 40,659
     - 783,912
     - `r06 <r06-gating-checks.rst>`_
   * - r07
     - a902827
     - GDS, sign-off stopped
     - -0.406
     - -0.958
     - met / met
     - 0
     - 0
     - 41,578
     - 797,057
     - `r07 <r07-crossing-buffers.rst>`_
   * - r08
     - 863fa83
     - GDS and sign-off
     - +0.059
     - 0.0
     - met / +0.041
     - 0
     - 0
     - 40,956
     - 791,115
     - `r08 <r08-slack-met.rst>`_
   * - r09
     - 567175c
     - GDS, timing sign-off only
     - -0.161
     - -1.383
     - met / met
     - 0
     - 0
     - 41,028
     - 792,608
     - `r09 <r09-leftover-buffers.rst>`_
   * - r10
     - f8cc3a9
     - GDS, flow report only
     - -0.527
     - -1.891
     - +0.110 / +0.053
     - 0
     - 0
     - 40,886
     - 789,881
     - `r10 <r10-setup-margin.rst>`_
   * - r11
     - none (dd5544d with the input-stage box)
     - GDS and sign-off
     - -1.386
     - -8.043
     - met / +0.030
     - 0
     - 0
     - 41,144
     - 790,284
     - `r11 <r11-input-stage-and-balance.rst>`_
   * - r12
     - none (dd5544d with side subtrees)
     - routing, stopped
     - -0.948 (flow)
     - 
     - -1.003 / -0.393 (flow)
     - 0
     - 0
     - 
     - 
     - `r12 <r12-side-subtrees.rst>`_
   * - r13
     - dd5544d
     - GDS and sign-off
     - +0.088
     - 0.0
     - -0.002 / -0.068
     - 0
     - 0
     - 41,551
     - 798,614
     - `r13 <r13-padded-tree.rst>`_
   * - r14
     - 579c3ce
     - closure stage, GDS and sign-off
     - +0.088
     - 0.0
     - +0.130 / +0.035
     - 0
     - 0
     - 41,641
     - 800,127
     - `r14 <r14-closure-stage.rst>`_
   * - r15
     - 98e5ef1
     - ECO 1 to GDS and sign-off; ECO 2 stopped
     - +0.087
     - 0.0
     - +0.134 / -0.018
     - 0
     - 0
     - 41,921
     - 
     - `r15 <r15-eco1.rst>`_
   * - r16 base
     - e0d4a6a
     - clean checkout: flow, closure stage, views, sign-off and release run
     - +0.088
     - 0.0
     - +0.109 / +0.027
     - 0
     - 0
     - 41,635
     - 799,833
     - `r16 <r16-release.rst>`_
   * - r16 eco1
     - e0d4a6a
     - ECO 1 with closure rounds, sign-off and release run
     - +0.082
     - 0.0
     - +0.118 / +0.030
     - 0
     - 0
     - 41,917
     - 803,229
     - `r16 <r16-release.rst>`_
   * - r16 eco2
     - e0d4a6a
     - ECO 2 with closure rounds, views, sign-off and release run
     - +0.082
     - 0.0
     - +0.118 / +0.030
     - 0
     - 0
     - 41,964
     - 804,171
     - `r16 <r16-release.rst>`_
   * - r17
     - 5931173
     - tree stage trials on r16's placement, then the base to the GDS; whole sign-off run not recorded
     - -0.840
     - -3.143
     - +0.053 (worst corner)
     - 0
     - 0
     - 39,519
     - 764,414
     - `r17 <r17-designed-tree.rst>`_
   * - r18 base
     - 43a3034
     - clean checkout: flow, closure stage, views, sign-off (failed: slack)
     - -0.273
     - -0.706
     - +0.256 / +0.073
     - 0
     - 0
     - 39,671
     - 767,097
     - `r18 <r18-clean-build.rst>`_
   * - r18 eco1
     - 43a3034
     - ECO 1 with closure rounds, sign-off (failed: slack)
     - -0.409
     - -1.383
     - +0.253 / +0.073
     - 0
     - 0
     - 39,958
     - 770,499
     - `r18 <r18-clean-build.rst>`_
   * - r18 eco2
     - 43a3034
     - ECO 2 stopped in its repair step (RSZ-3006)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r18 <r18-clean-build.rst>`_
   * - r19
     - dba9e15
     - the base from the tree stage on r16's placement to the GDS; sign-off's slack, clocks, electrical, routing and parasitics groups (not recorded)
     - +0.097
     - 0.0
     - +0.067 (worst corner)
     - 0
     - 0
     - 39,452
     - 
     - `r19 <r19-gates-at-hubs.rst>`_
   * - r20 base
     - 4b589fa
     - clean checkout: flow, closure stage, views, recorded sign-off, release run
     - +0.097
     - 0.0
     - +0.242 / +0.067
     - 0
     - 0
     - 39,452
     - 765,083
     - `r20 <r20-release.rst>`_
   * - r20 eco1
     - 4b589fa
     - ECO 1 with closure rounds, recorded sign-off, release run
     - +0.078
     - 0.0
     - +0.240 / +0.069
     - 0
     - 0
     - 39,744
     - 768,516
     - `r20 <r20-release.rst>`_
   * - r20 eco2
     - 4b589fa
     - ECO 2 with closure rounds, views, recorded sign-off, release run
     - +0.099
     - 0.0
     - +0.240 / +0.069
     - 0
     - 0
     - 39,810
     - 769,554
     - `r20 <r20-release.rst>`_
   * - r21 base
     - copy of the tree before 7531ab7
     - development run with spares: flow, closure stage, sign-off (grid, IR and record failed)
     - +0.019
     - 0.0
     - +0.237 / +0.049
     - 0
     - 0
     - 41,048
     - 782,890
     - `r21 <r21-spares.rst>`_
   * - r22 base
     - 3d4ee55
     - development run: flow with restitch, closure stage, sign-off (electrical and record failed); ECO 1 on spares to its route stage
     - +0.064
     - 0.0
     - +0.255 / +0.046
     - 0
     - 0
     - 40,992
     - 781,088
     - `r22 <r22-restitch.rst>`_
   * - r23 base
     - copy of the tree after 1544931, plan of 64aebc8
     - development run with spare diodes: flow, closure stage, sign-off (slack, electrical and record failed); ECO 1 on spares through its route stage
     - -0.010
     - -0.010
     - +0.234 / +0.057
     - 0
     - 0
     - 41,236
     - 783,743
     - `r23 <r23-diodes.rst>`_
   * - r24 base
     - copy of the tree after dbfdb15, on r23's route
     - development run: closure and final timing only (flow's extracted report, no sign-off); ECO 1 and ECO 2 on r23's spares, ECO 2 signed off in part (slack and electrical failed)
     - -0.017
     - -0.017
     - 
     - 0
     - 0
     - 41,260
     - 784,432
     - `r24 <r24-closure.rst>`_
   * - r25 base
     - acc95bd
     - clean build: flow, own checks, sign-off of the base (electrical failed); ECO revisions not built
     - +0.167
     - 0.0
     - +0.148 / +0.049
     - 0
     - 0
     - 41,235
     - 783,540
     - `r25 <r25-clean-base.rst>`_
   * - r26
     - 74708d7
     - clean build: base, eco1 and eco2 on spares, views, own checks and sign-off of every revision (each failed on one memory input's slew; eco1 on its cell-count goals too)
     - +0.155
     - 0.0
     - +0.108 / +0.038
     - 0
     - 0
     - 41,315
     - 784,900
     - `r26 <r26-clean-build.rst>`_
   * - r27
     - 9a633a7
     - clean build: base, eco1 and eco2 on spares, views, own checks and sign-off of every revision (base failed one hold path and an own clock check; eco1 passed sign-off; eco2 failed its cell-count goal on one tie)
     - +0.133
     - 0.0
     - +0.034 / -0.019
     - 0
     - 0
     - 41,336
     - 785,232
     - `r27 <r27-clean-build.rst>`_
   * - r29
     - 0f98de1
     - clean build, stopped at 07:00 once r30 ran, after the base's own checks and every sign-off group of the base but drc had passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r30 <r30-clean-build.rst>`_
   * - r30
     - 1dd6c70
     - clean build: base, eco1 and eco2 on spares, views, own checks and sign-off of every revision (base passed, and its release run; eco1 and eco2 failed on one memory input's slew)
     - +0.147
     - 0.0
     - +0.266 / +0.064
     - 0
     - 0
     - 41,336
     - 785,011
     - `r30 <r30-clean-build.rst>`_
   * - r31
     - c18c32f
     - clean build, stopped at 16:10 during synthesis once continuous integration on the same commit failed the floorplan check (spare flops' reset on a tie)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `r32 <r32-clean-build.rst>`_
   * - r32
     - 44eaeae
     - clean build, stopped at 19:40 in the base's closure: the tree was about 4 ns late (balance target 5.777 ns); slack from the closure's own reading, cells and area after routing
     - -0.452
     - 
     - +0.250 / +0.046
     - 
     - 0
     - 43,278
     - 814,080
     - `r32 <r32-clean-build.rst>`_
   * - r33
     - d581137
     - clean build: base through sign-off (every group but slack passed; setup missed on lane 1's product adder after the closure strung repair buffers); ECO 1 stopped
     - -0.211
     - -0.407
     - +0.251 / +0.066
     - 0
     - 0
     - 41,622
     - 788,417
     - `r34 <r34-register-reset-layout.rst>`_
   * - r34
     - 0651fc9
     - closure onward on r33's build folder: base and eco1 signed off; eco2 missed setup by 0.332 ns (its sign-off had not ended at landing); slack is the base's
     - +0.228
     - 0.0
     - +0.251 / +0.066
     - 0
     - 0
     - 41,558
     - 787,876
     - `r34 <r34-register-reset-layout.rst>`_
   * - r35
     - b335997 to 64f74c8
     - clean build on a machine that was shut down during eco2's repair rounds: base signed off (its figures read from the logs while it ran, lost with the machine); eco1's sign-off had not ended
     - +0.228
     - 0.0
     - +0.251 / +0.066
     - 0
     - 0
     - 
     - 
     - `r36 <r36-clean-build.rst>`_
   * - r36
     - 64f74c8
     - clean build, empty build folder: base, eco1 and eco2 signed off, views checked, figures recorded; slack is the base's (eco2 +0.198 / +0.063)
     - +0.228
     - 0.0
     - +0.251 / +0.066
     - 0
     - 0
     - 41,558
     - 787,876
     - `r36 <r36-clean-build.rst>`_
