# Low-power tile spares at the release pitch
s/^override SPARE_PITCH := 12$/override SPARE_PITCH := 15/
