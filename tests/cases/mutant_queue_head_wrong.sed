s/^  assign head_entry = entries\[read_pointer\];$/  assign head_entry = entries[write_pointer];/
