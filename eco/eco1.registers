u_burst_detector.best_metric*
u_burst_detector.best_score*
u_burst_detector.best_lane*
u_burst_detector.best_in_round*
u_burst_detector.detect_offset*
u_burst_detector.detect_freq_index*
u_burst_detector.detect_rate_index*
u_burst_detector.control4_read*
u_burst_detector.control5_read*
u_burst_detector.control4_last*
u_burst_detector.control5_last*
u_burst_detector.window_magnitude*
u_burst_detector.window_select*
u_burst_detector.window_energy*
u_burst_detector.best_reach*
