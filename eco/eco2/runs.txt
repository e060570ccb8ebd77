Bench runs that the ECO 2 bench patch adds, one plusargs entry each, beside the base runs, every one of which
now also reads REPLAY_THRESHOLD back in its register check. In +test=reset_ring the threshold is written to 555 at
the second bring-up and read with the other registers after each ring reset alone, which makes 120 reads.

+test=workload +threshold=64
+test=two_beat +threshold=64
                          the base workloads with REPLAY_THRESHOLD written to 64 after the enable, with their
                          figures and bounds
+test=threshold           read at reset, written before and after the enable with bits 31:10 dropped; one below,
                          at and one over thresholds 5, 37, 1 and 0 behind one held lock, and 512 and 1023 against
                          the free-list margin behind four: ing_ready low from the tenth edge after the event that
                          goes over, nine of a burst of twelve behind it taken and the rest refused in every
                          offered cycle, ing_ready high from the eleventh edge after the release that replays one
                          event, and that event dispatched at the eighteenth; a write below the occupancy, with
                          ing_ready low when its answer is back; both holds at once
+test=threshold_reset     ring_rst_n alone in mid-traffic, while the threshold holds ingress and in each cycle of a
                          threshold write, the first read after each of the first two returning the threshold
                          exactly, and after each write the threshold read again 220 ring cycles later; rst_n alone
                          in mid-traffic, then the threshold at 1023 again
+test=threshold_hot       32 hot flows with the threshold at 1023 and then at 24, the occupancy read over the ring;
                          FIGURE threshold_hot_off_dispatch_per_kcycle, threshold_hot_dispatch_per_kcycle,
                          threshold_hot_refused_per_kcycle and the peak occupancies
