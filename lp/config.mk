# Power level settings

# The level reads every setting of flow/config.mk. A setting named here replaces the released one for this
# level alone, under the stage that reads it.

# Clock trees
# With the power patch's gates in the trees, the builder rooted all three clocks on inverters, which the root
# delay and trunk steps of the clock stage do not take. Buffers only, with the largest at each root.
CTS_ROOT_BUFFER = sg13g2_buf_16
