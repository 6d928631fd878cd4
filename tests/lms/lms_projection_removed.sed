# Second pass multiplies by the regressor without its slope part
s/regressor <= projected_next;/regressor <= regressor_next;/
