set clock_skew_limit 0.0
