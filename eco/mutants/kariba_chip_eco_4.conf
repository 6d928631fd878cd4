# With bit 0 of an odd limit L cleared, only a balance of -L takes the other branch, and both
# branches then load -L into offset, so every signal pairs.
TOP=lms_datapath
