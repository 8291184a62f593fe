PROVE_PAIR = python3 tools/prove_pair.py --platform $(PLATFORM_DIR) --threads 1
