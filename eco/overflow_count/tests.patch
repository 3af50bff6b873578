diff --git a/model/brx_model.py b/model/brx_model.py
index 6f8ef94..e794317 100644
--- a/model/brx_model.py
+++ b/model/brx_model.py
@@ -653,6 +653,7 @@ class Receiver:
                 continue
             if len(listed) == CANDIDATE_LIMIT:
                 self.unlisted.append((block_number, k))
+                self.pending_claims.append((block_number + 2, "drop", 0, k))
                 continue
             listed.append((k, power[k] > self.config.strong_threshold))
 
diff --git a/model/generate_cases.py b/model/generate_cases.py
index e2e9f18..de1e2ff 100755
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -265,7 +265,8 @@ def case_bins():
     # claims in the next pass. All bins are multiples of 4, so every block has the same spectrum, and the phases
     # keep the sum under 1,550 in each component.
     for centre_bin, phase in zip(comb_centres, comb_phases):
-        sources.append(Carrier(centre_bin, 220, on=comb_on, off=comb_off, phase=phase))
+        sources += [Carrier(centre_bin, 220, on=comb_on, off=comb_off, phase=phase),
+                    Carrier(centre_bin, 220, on=comb_off, off=comb_off + 128, reference=comb_off)]
         sources += [Carrier(centre_bin + offset, 205, on=comb_on + 128, off=comb_off, phase=phase + 0.31)
                     for offset in (-4, 4)]
     sources.append(Carrier(last_bin, 250, on=comb_on + 128, bits=bits_last, rate=BITS_8, data_start=last_start))
@@ -331,6 +332,10 @@ def case_bins():
             and len({r.position for r in late[:-1]}) == 1 and late[-1].words[1] == last_start,
             "comb slots must end together, followed by the beacon's message from the first sample of its slot")
     check_bits(late[-1], bits_last, "last candidate")
+    unlisted = len(receiver.unlisted)
+    require(unlisted == 3 and all(r.words[4] >> 8 & 0xFF == 0 for r in reports[:-len(late)])
+            and all(r.words[4] >> 8 & 0xFF == unlisted for r in late),
+            f"the reports after the full pass must count its {unlisted} unlisted candidates and the earlier ones none")
     return Case("bins", stimulus, receiver)
 
 
@@ -466,29 +471,54 @@ def case_rate400():
     # for its message to end after the count.
     sources = [Carrier(beacon_bin, 500, on=128 * beacon_block, bits=bits, rate=7311, data_start=start + 230),
                Carrier(crossing_bin, 500, on=128 * crossing_block, off=128 * (crossing_block + 3), phase=0.4)]
-    count = start + 2 * 2295 + 32
+    message_end = start + 2 * 2295 + 32
+
+    # After the beacon's report a comb of 32 tones, 16 bins apart, gives 32 candidates in each pass. The lowest
+    # claims slot 0 again, and every other one is dropped or unlisted, so nine passes drive the dropped-detection
+    # count past 255. The slot runs at 400 b/s and cannot end a bit before the run ends. Quadratic phases keep the
+    # comb inside the 12-bit input, and a time-sync mismatch after the last count reports the saturated counter.
+    comb_block = message_end // 128
+    comb_bins = list(range(4, 512, 16))
+    comb_passes = 9
+    comb_off = 128 * (comb_block + comb_passes + 2)
+    sources += [Carrier(k, 330, on=128 * comb_block, off=comb_off, reference=128 * comb_block,
+                        phase=index * index / (2 * len(comb_bins)) % 1)
+                for index, k in enumerate(comb_bins)]
+    sync_at = comb_off + 128 + 8
+    count = sync_at + 16
     # No gains packet: the run decodes with the reset gains, which the reset rate needs.
     setup = [thresholds(1_500_000, 0xFFFFFFFF, confirm=3, loss=1, interval=16, lock=6_000_000), enables(1)]
-    segment = Segment(signals.synthesize(sources, count, noise=8, seed=91), setup)
+    segment = Segment(signals.synthesize(sources, count, noise=8, seed=91), setup,
+                      {sync_at: [time_sync(sync_at + 1 + 5000)]})
     stimulus, _ = build([segment])
     receiver, _ = run_model(stimulus)
 
     check_common(receiver)
     reports = message_reports(receiver)
-    require(len(reports) == 1 and receiver.claims == [(beacon_block + 2, beacon_bin, "slot", 0)],
-            f"expected one claim and one message, got {receiver.claims}")
+    require(len(reports) == 1 and receiver.claims == [(beacon_block + 2, beacon_bin, "slot", 0),
+                                                      (comb_block + 2, comb_bins[0], "slot", 0)],
+            f"expected a claim for the beacon and one for the comb, and one message, got {receiver.claims}")
     words = reports[0].words
     require(words[0] & 0x3FF == 2 and words[0] >> 17 & 1, "expected two bits ended by loss of lock")
-    require(receiver.slots[0].lock_sums[0] >= 6_000_000 > receiver.slots[0].lock_sums[1], "lock sums")
     check_bits(reports[0], bits, "beacon")
 
     # frame 128
     crossing_frames = [frame["frame"] for frame in receiver.frames if frame["over"][crossing_bin]]
     require(crossing_frames == [126, 127, 128], f"the crossing carrier must hit frames 126 to 128, got {crossing_frames}")
-    require(receiver.drops == [(127, crossing_bin, "slot")],
+    require([drop for drop in receiver.drops if drop[0] < comb_block] == [(127, crossing_bin, "slot")],
             f"the crossing carrier must be dropped once, in frame 128, got {receiver.drops}")
     require(words[4] >> 8 & 0xFF == 1, "the report must count the dropped detection")
     require(reports[0].position > 128 * 129 + 8, "the message must end after the drop is counted")
+
+    # saturation
+    counted = [event for event in receiver.counter_events if event[1] == 2]
+    syncs = [report for report in receiver.reports if report.kind == "time_sync"]
+    require(len(counted) > 255 and receiver.unlisted and all(event[2] > reports[0].position for event in counted[1:]),
+            f"the comb must count more than 255 dropped detections after the beacon's report, got {len(counted)}")
+    require(len(syncs) == 1 and syncs[0].words[3] >> 8 & 0xFF == 255 and syncs[0].position > counted[-1][3],
+            "the time-sync report after the comb must show the count saturated at 255")
+    require(receiver.slots[0].running and receiver.slots[0].bit_count == 0,
+            "the slot that the comb claims must not end a bit within the run")
     return Case("rate400", stimulus, receiver)
 
 
diff --git a/tb/README.rst b/tb/README.rst
index 523e047..c3a7cbc 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -39,8 +39,9 @@ times slower: with the bench of commit 6272459, ``time_sync`` took 5.4 s at 8.52
 Runs
 ----
 
-Sign-off allows twelve runs and 40 s for all of them. The twelve cases span 4.18 million ``core_clk`` cycles, of
-which ``rate400`` takes 2.13 million to reach frame 128 (see Run time).
+Sign-off allows twelve runs and 40 s for all of them. The twelve cases span 4.35 million ``core_clk`` cycles, of
+which ``rate400`` takes 2.13 million to reach frame 128 and 0.20 million more to saturate the dropped-detections
+counter (see Run time).
 
 ==============================  ==========================================================================  ======
 Run                             Purpose                                                                     Review
@@ -50,11 +51,14 @@ Run                             Purpose
 ``+test=rate400``               one beacon at the reset rate and gains of 400 b/s, starting a tenth of a    R8
                                 bit after the slot, ended by loss of lock. It holds the only enabled slot
                                 while a second carrier confirms across frame 128 and is dropped, so the
-                                run spans 2.13 million cycles
+                                run spans 2.33 million cycles. After its report a comb of 32 tones fills
+                                the candidate list in nine passes, and a time-sync report shows the
+                                dropped-detections counter saturated at 255 after 280 counts
 ``+test=bins``                  carriers on a bin centre, between two bins and either side of 0 Hz, one     R2 R11
                                 claim each, the sidelobes of a loud tone masked, and a comb of weak tones
                                 that fills the candidate list, so that a beacon on the last candidate bin
-                                is claimed only after the comb stops
+                                is claimed only after the comb stops. The three unlisted candidates are
+                                counted as dropped detections in the reports that follow
 ``+test=hitmap``                hit-map updates to one entry 1, 2, 3 and 4 updates apart                    R1
 ``+test=strong``                a strong carrier takes a tracker and no slot, beside a beacon at 32         R2 R10
                                 samples per bit that starts half a bit off and is decoded after its bit
@@ -178,6 +182,8 @@ Framing                     word 0 type is 0xA1 or 0xA2, a message report has ``
                             only
 Reserved bits               unlisted bits of word 0 and of the counter word are zero
 Dropped samples             zero in every report while the input stream cannot have overfilled the sample buffer
+Dropped detections          in a report that differs from the expected one, the dropped-detections count is compared
+                            first and named in the failure, since both allocator drops and unlisted candidates step it
 Completeness                every expected report arrives, nothing else does, and the run does not end inside a report
 Link reset                  the reports lost form a run that stays within the bounds set at the reset, the words
                             received before it match, and the first report after it has the reports-lost bit (see
diff --git a/tb/syenite_brx_tb.sv b/tb/syenite_brx_tb.sv
index 2b4b45b..f38ec17 100644
--- a/tb/syenite_brx_tb.sv
+++ b/tb/syenite_brx_tb.sv
@@ -692,6 +692,19 @@ module syenite_brx_tb;
              lost_first);
   endfunction
 
+  // A wrong dropped-detections count is named on its own, because it is the counter that both the allocator's
+  // drops and the candidates beyond the sixteenth step.
+  function automatic void check_dropped_detections(bit sync, string kind, int number, int start);
+    int         index = sync ? 3 : 4;
+    logic [7:0] received;
+    logic [7:0] wanted;
+    if (report_words.size() <= index) return;
+    received = report_words[index][15:8];
+    wanted   = expected[start + index][15:8];
+    if (received !== wanted)
+      fail($sformatf("%s report %0d counts %0d dropped detections, expected %0d", kind, number, received, wanted));
+  endfunction
+
   function automatic void check_report();
     bit          sync    = (report_words[0][31:24] == 8'hA2);
     string       kind    = sync ? "time-sync" : "message";
@@ -749,6 +762,7 @@ module syenite_brx_tb;
         $display("%s report %0d differs from expected words %0d onwards:", kind, number, start);
         void'(words_match(start, length, lost_expected, 1'b1));
         show_report(start, length);
+        check_dropped_detections(sync, kind, number, start);
         fail($sformatf("%s report %0d differs from the expected report at word %0d", kind, number, start));
         return;
       end
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index c589815..833204f 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -63,7 +63,8 @@ Two cases use the bit timing. In ``strong`` a beacon runs at 32 samples per bit
 ``kp = 0``, ``ki = 15`` and ``kt = 4``, so the carrier loop follows the modulation and ``zQ`` carries pulses at the
 transitions. It starts half a bit from the phase where the timing settles, and the generator checks its bits from
 bit 24 on, at one alignment, because a slip makes one bit of half length. ``rate400`` keeps the reset settings
-(``kt = 4``) and spans only two bits, but it starts them late, so the run spans frame 128 (2.13 million cycles).
+(``kt = 4``) and spans only two bits, but it starts them late, so the run spans frame 128, and it then saturates the
+dropped-detections counter (2.33 million cycles).
 
 =================  =====================================================================================================
 Case               Content and what the generator checks
@@ -77,9 +78,12 @@ Case               Content and what the generator checks
                    sidelobes at 6 and 10 bins masked, and a tone 10 dB weaker 10 bins away still claims.
                    Then a comb of six weak tones claims six slots, and a block later each tone is joined by one
                    4 bins either side, so the pass of block 13 has 18 comb candidates. The first 16 are listed
-                   and ignored next to the busy slots, and a beacon on bin 496, the last candidate, is unlisted.
-                   It claims the seventh slot in the pass after the comb stops and is decoded. With a longer
-                   list it would have claimed in block 13.
+                   and ignored next to the busy slots, and the other two and a beacon on bin 496, the last
+                   candidate, are unlisted and counted as three dropped detections. The side tones stop when the
+                   comb's slots start and the centre tones a block later, in phase with the slots, so that the
+                   slots' reports come after that count. The beacon claims the seventh slot in the pass after the
+                   side tones stop and is decoded. With a longer list it would have claimed in block 13. The
+                   reports before the comb count no dropped detection and those after it count three.
 ``strong``         carrier at bin 300 over the strong threshold takes tracker 0 and no slot, sidelobes stay under the
                    detection threshold. Beside it a beacon at bin 44 sends 48 bits at 32 samples per bit,
                    starting a quarter bit before the slot's bit clock. Its first 13 bits are decided wrong,
@@ -96,6 +100,10 @@ Case               Content and what the generator checks
                    block 90 and holds the slot while a second carrier is over the threshold in blocks 125 to 127,
                    so its hit count reaches the confirm count of 3 across frame 128 and its detection is dropped.
                    The beacon's message ends a block later, and its report counts that one dropped detection.
+                   Then a comb of 32 tones 16 bins apart gives 32 candidates in each of nine passes. One claims
+                   the slot again, which cannot end a bit before the run ends, and the others are dropped or
+                   unlisted, so 280 dropped detections are counted. A time-sync mismatch after the last count
+                   reports the counter saturated at 255.
 ``slots_full``     9 beacons and 3 strong carriers: all 8 slots and both trackers busy, one tracker and then one
                    slot detection dropped, all 8 messages end on one sample and come out in slot-window order.
                    Slot 7 starts one block later than the others, so its message is shorter and skips its fit,
@@ -147,5 +155,7 @@ cases are built so that the choice does not change the expected stream.
   generator counts a report made at least one block before a link reset as early (control line 11), and the
   testbench then holds it to have been committed if it fits the FIFO's room.
 - Candidates beyond the sixteenth are not listed, so they mask nothing. A carrier whose lower sidelobes fill the
-  list can leave one of them unmasked, and it then claims a slot. Only ``bins`` reaches the limit, and there no
-  listed candidate needs masking.
+  list can leave one of them unmasked, and it then claims a slot. Only ``bins`` and ``rate400`` reach the limit,
+  and there no listed candidate needs masking.
+- An unlisted candidate of the pass of block ``b`` is counted with the dropped detections of that pass, before the
+  first sample of block ``b + 2``, and the same spacing from reports is kept.
diff --git a/tests/model/test_scenarios.py b/tests/model/test_scenarios.py
index 87bc235..c28d1b8 100644
--- a/tests/model/test_scenarios.py
+++ b/tests/model/test_scenarios.py
@@ -172,6 +172,37 @@ def test_sixteen_candidates_can_leave_a_sidelobe_unmasked():
     assert (2, 400) in receiver.unlisted
 
 
+def test_unlisted_candidates_count_as_dropped_detections():
+    # Passes 2 and 3 leave 400, 406, 410 and 414 unlisted, and their counts land before blocks 4 and 5.
+    receiver = tones([100, 200, 300, 400])
+    assert not receiver.drops
+    assert [k for block, k in receiver.unlisted if block == 2] == [400, 406, 410, 414]
+    events = [(low, high) for _, which, low, high in receiver.counter_events if which == 2]
+    assert events == [(384, 512)] * 4 + [(512, 640)] * 4
+    assert receiver.counters[2] == 8
+
+
+def test_unlisted_and_dropped_detections_add_up(monkeypatch):
+    monkeypatch.setattr(model, "masked_candidates", no_masking)
+    receiver = tones([100, 200, 300, 400], count=640)
+    dropped = [drop for drop in receiver.drops if drop[0] == 2]
+    unlisted = [k for block, k in receiver.unlisted if block == 2]
+    assert dropped and unlisted
+    assert receiver.counters[2] == len(dropped) + len(unlisted)
+
+
+def test_dropped_detections_saturate_at_255():
+    sources = [Carrier(k, 250, phase=0.13 * i) for i, k in enumerate([100, 200, 300, 400])]
+    segment = cases.Segment(signals.synthesize(sources, 768, noise=8, seed=3), cases.standard_setup(detection=10_000))
+    stimulus, _ = cases.build([segment])
+    receiver = model.Receiver()
+    receiver.counters[2] = 250
+    for _, tlast, tdata in stimulus.beats:
+        receiver.accept(tdata, tlast)
+    assert len([event for event in receiver.counter_events if event[1] == 2]) == 8
+    assert receiver.counters[2] == 255
+
+
 def test_four_carriers_fill_the_slots_without_masking(monkeypatch):
     monkeypatch.setattr(model, "masked_candidates", no_masking)
     receiver = tones([100, 200, 300, 400])
diff --git a/tests/unit/cluster_mask_tb.sv b/tests/unit/cluster_mask_tb.sv
index 5a50d5c..11f329e 100644
--- a/tests/unit/cluster_mask_tb.sv
+++ b/tests/unit/cluster_mask_tb.sv
@@ -153,6 +153,7 @@ module cluster_mask_tb;
         candidates_seen++;
         if (listed.size() == LIST) begin
           unlisted_seen++;
+          dropped = (dropped == 255) ? 255 : dropped + 1;
         end else begin
           listed.push_back(k);
           zero_seen += (k == 0);
