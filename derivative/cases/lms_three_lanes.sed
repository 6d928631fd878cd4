# The LMS engine takes no dump from lane 3
s/dump_hit\[6 \* lane + s\] = lms_enable && /dump_hit[6 * lane + s] = (lane < 3) \&\& lms_enable \&\& /
