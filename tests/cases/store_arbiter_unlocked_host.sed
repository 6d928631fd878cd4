# Host words between the words of a weight burst go out unlocked, which lets the lane start its
# own traffic inside the burst. tests/top/run_smoke.sh --wrong must fail on this.
s/      st_lock  <= burst_open;/      st_lock  <= 1'b0;/
