# Latches one bit less of the sample counter, a width mismatch that tests/top/lint.sh --wrong must
# report.
s/      pps_count <= sample_count;/      pps_count <= sample_count[30:0];/
