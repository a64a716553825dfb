# The ECO stage is not built yet.
