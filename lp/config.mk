# Power level settings

# The level reads every setting of flow/config.mk. A setting named here replaces the released one for this
# level alone, under the stage that reads it.
