/^      elapsed <= BROADCAST_LATENCY;$/{
n
s/^    end else if (running) begin$/    end else if (!(running)) begin/
}
