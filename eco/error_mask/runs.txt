+test=error_mask
