s/^      interpolation <= interpolation_start;$/      interpolation <= interpolation_start | 18'd1;/
