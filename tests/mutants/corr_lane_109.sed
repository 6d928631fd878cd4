/^    if (setup_step == 4'd11) begin$/{
N
s/^    if (setup_step == 4'd11) begin\n      prefetch_word <= /    if (!(setup_step == 4'd11)) begin\n      prefetch_word <= /
}
