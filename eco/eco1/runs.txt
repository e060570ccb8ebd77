Bench runs that the ECO 1 bench patch adds, one plusargs entry each, beside the base runs.

+test=workload +ordered_percent=25
                          the base workload with one event in four an ordered read; FIGURE dispatch_per_kcycle,
                          hit_latency_cycles and ordered_passes, and every ordered read of the steady stream must
                          leave with dsp_unlocked, its line being filled and free
+test=ordered             a read past a held lock in every bank (nine cycles, the holder's handle and context, not
                          released), on a free line with a writer right behind it, behind a deferred writer, on a
                          miss and on a line being filled, every mix of two, three and six events of one flow back
                          to back, a read 0 to 11 cycles around the holder's release, a read behind a writer held on
                          the ready list, and last a read taken 0 to 15 edges after the release that pops the only
                          waiting writer (appended with dsp_unlocked low up to the ninth edge, passing behind the
                          writer from the tenth, with every edge from 0 to 11 seen)
+test=ordered_hot         64 flows with locks held 8 to 16 cycles, writers alone and then three reads in four;
                          FIGURE ordered_hot_writers_dispatch_per_kcycle, ordered_hot_dispatch_per_kcycle and
                          ordered_hot_passes (reads dispatched while their flow's holder was not yet released)
