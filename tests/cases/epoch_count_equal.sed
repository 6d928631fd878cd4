# The lane dumps only when the epoch count equals integration_epochs
s/^  assign dump_count_a = epoch_count >= integration;$/  assign dump_count_a = epoch_count == integration;/
s/^  assign dump_count_b = count_a >= integration;$/  assign dump_count_b = count_a == integration;/
