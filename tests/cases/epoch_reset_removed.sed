# The EPOCH register loses its reset, so EPOCH is unknown while RST_N is low and until the first
# sample after it, which tests/reset/run.sh must report.
/^      epoch     <= 1'b0;$/d
