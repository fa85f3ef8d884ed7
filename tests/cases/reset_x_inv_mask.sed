# Invalidation mask driven from the buffer head whether or not a message is sent
s/inv_mask <= send ? held_mask\[grant_index\] : '0;/inv_mask <= held_mask[grant_index];/
