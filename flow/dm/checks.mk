# Deep-memory derivative: own checks, hand-off and release
