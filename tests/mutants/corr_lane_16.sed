/^    if (setup_step == 4'd11) begin$/{
N
s/^    if (setup_step == 4'd11) begin\n      prefetch_word <= /    if ({1'b1, setup_step[2:0]} == 4'd11) begin\n      prefetch_word <= /
}
