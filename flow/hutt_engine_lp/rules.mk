# Low-power engine revision: build rules
