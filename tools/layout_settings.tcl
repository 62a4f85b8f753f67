# Layout tool settings

# Leave out the repair's own cures of nets that neighbours may disturb. No limit of the
# specification or the sign-off asks for them, and at the top they put about 1,800 buffers and
# 900 resized drivers on the nets into and over the lanes after global routing.
set_signoff_parts -noise_cures 0
