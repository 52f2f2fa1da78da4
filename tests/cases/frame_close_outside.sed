# The pixel port closes a frame on any beat at the last pixel's place, inside a frame or not.
s/^      ev_close <= pixel & frame_end;$/      ev_close <= beat_valid \& ~beat_user \& frame_end;/
