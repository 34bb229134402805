# Release 2.1 tests, each chained behind a run of release 2.0's bench (RUN=TEST)
backpressure=reload_last_beat
dropped_beat=reload_midset
dropped_beat=reload_before_select
far_starts=reload_crossing
out_reset=reload_other_preset
realign=reload_bad_slope
