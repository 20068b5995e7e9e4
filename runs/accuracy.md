# Vector accuracy of the reference model at 1080i size

Release 1.1 makes the wider vertical search the product, so the model now defaults to V = 8 (vy in [-32, +32] quarter frame lines). We ran the model at V = 8 and at V = 7 on six generated sequences of 1920 x 540 fields, 10 fields each, and compared every valid block with the true motion. Two of the sequences are new and move strips vertically by 7 to 8 frame lines a field, which V = 7 cannot follow. The figures come from the model only. No RTL was run.

## What the figures measure

A block counts when its field is the third or later, the model marked it valid, and its truth class is textured or flat. The vx error is |vx - true vx| in pixels and the vy error is |vy - true vy| / 4 in frame lines. A block is within 0.5 when its error is at most 0.5, and "both" counts the blocks within 0.5 pixel and 0.5 frame line at once.

The truth files are written for V = 8 and both depths are judged on them, so every figure of a sequence covers the same blocks. Motion beyond the V = 7 clamp therefore counts as an error at V = 7 and is not excluded.

## Commands

The figures come from one run of the accuracy target on the working tree of 22 December before commit (base e25e354), with the build and sequence folders moved out of `build/`:

```
make -C model BUILD=<folder>/model SEQ=<folder>/seq accuracy
```

The target first runs the edge check (`make -C model edge`), then renders each case of `tests/cases/` with `seqgen` and runs `accuracy --search-lines 8` and `--search-lines 7` on it with the generated coefficient table and the register reset values. The strip sequences also get `--by-vy`, which groups the blocks by their true vy. The whole target took 26 s, of which the model took 0.8 s per 10 fields at either depth.

## Build

The model was built with `g++ -O2 -std=c++17` by the model Makefile. The sources are identified by their SHA-256:

```
g++ (Debian 12.4.0-5) 12.4.0
fa31f045eb3301f537b9d061924c3219efc59cc5d857945f44960dd805b6cdf6  me_model.h
828f1be5535ea0a79764874b237780b329f26b2b3ac04ac6ec5d02249a5726cd  me_model.cpp
68ecfc9e1c9ca683bbf48870c1ee1914c8c38a11880f669bc7dd3b2a5342ebeb  me_coef.cpp
753a9fab612a7cda5e8bcf175f71d6e3f390d9083ff082776527501a44c9cec1  me_io.cpp
43fa8900d5054fbf8410a81cf6d38042b7bab591e29578a4807ed29385312269  coef_table.txt
b29463d6a658d2c53ad7b2a839c4442b9209db727f308484af5cfde181303b5d  ../tools/seqgen.cpp
4b6c5310c9f8e1d69a40c55b65f4ae0a71dc7d9523abd342ef8c304dd4afba38  ../tools/accuracy.cpp
2115e438e90fdce81aa87f9f24404a500082fca632c80c65c55c7ed9b8f1f99c  ../tests/cases/seq_edge.txt
8c0d7b90bafb3f8d281d950b95016d8ccb5fa1d04785c6a065cfa81e129c657b  ../tests/cases/seq_pan.txt
16e90746c18244f2d85b0a39cf3dfa2c5506391aa1a3efe23134248017eeef05  ../tests/cases/seq_vertical.txt
1d0a37ff0053f31de0482d192b8c557776a699656a693adfbe9502c4324e1d34  ../tests/cases/seq_vertical_noise.txt
32bed1f0d8f8264e5ec5863052ede6f1f0c42385e467769a998127c1ee09329b  ../tests/cases/seq_zoom_cut.txt
9c3507be8f65bb850c9384fdf541faf18c9ce455464154feda4fd67c825c2966  ../tests/cases/seq_vertical_fast.txt
c1fc6633e17bb09e8ee3b7414aecd512c10596cecd2b5a007ad1d99a5f6074b5  ../tests/cases/seq_vertical_fast_noise.txt
```

Of the library sources only me_model.h differs from release 1.0, in the default of `search_lines`.

## Results

Fields 0 and 1 are excluded as warm-up in every case (32,640 blocks). No block was marked invalid by the model, because every field was a clean capture, and no block had its true vector outside the V = 8 clamp. Undefined blocks lie on layer boundaries, on the edge row where a strip's content enters the picture, or in the first field after a cut.

| Sequence | V | Blocks used | Undefined | vx mean | vx p95 | vy mean | vy p95 | vx within 0.5 | vy within 0.5 | both |
|---|---|---|---|---|---|---|---|---|---|---|
| pan | 8 | 126,951 | 3,609 | 0.331 | 0.500 | 0.098 | 0.500 | 97.0% | 96.8% | 96.8% |
| pan | 7 | 126,951 | 3,609 | 0.331 | 0.500 | 0.098 | 0.500 | 97.0% | 96.8% | 96.8% |
| pan, textured only | 8 and 7 | 122,427 | | 0.242 | 0.500 | 0.055 | 0.500 | 99.9% | 99.8% | 99.8% |
| vertical | 8 and 7 | 129,000 | 1,560 | 0.000 | 0.000 | 0.038 | 0.100 | 100.0% | 100.0% | 100.0% |
| vertical_noise | 8 and 7 | 124,700 | 5,860 | 0.501 | 0.500 | 0.061 | 0.250 | 99.9% | 99.6% | 99.6% |
| zoom_cut | 8 | 114,240 | 16,320 | 0.296 | 0.520 | 0.224 | 0.829 | 93.7% | 86.6% | 83.8% |
| zoom_cut | 7 | 114,240 | 16,320 | 0.296 | 0.520 | 0.224 | 0.829 | 93.8% | 86.6% | 83.8% |
| zoom_cut, textured only | 8 | 110,336 | | 0.262 | 0.488 | 0.208 | 0.765 | 96.5% | 88.4% | 86.2% |
| zoom_cut, textured only | 7 | 110,336 | | 0.263 | 0.488 | 0.208 | 0.765 | 96.5% | 88.4% | 86.2% |
| vertical_fast | 8 | 128,640 | 1,920 | 0.003 | 0.000 | 0.030 | 0.250 | 99.8% | 99.7% | 99.7% |
| vertical_fast | 7 | 128,640 | 1,920 | 0.007 | 0.000 | 0.534 | 1.000 | 99.4% | 62.3% | 62.2% |
| vertical_fast_noise | 8 | 124,352 | 6,208 | 0.508 | 0.500 | 0.076 | 0.250 | 99.6% | 99.2% | 99.2% |
| vertical_fast_noise | 7 | 124,352 | 6,208 | 0.509 | 0.500 | 0.533 | 1.000 | 99.5% | 62.0% | 62.0% |

On pan, vertical and vertical_noise the per-field tables of the two depths are identical, because no candidate there leaves [-28, +28]. On zoom_cut only fields 6 and 7, just after the cut, differ in a few blocks. Every V = 7 figure equals the release 1.0 figure below.

The fast strips by true velocity (fields 2 to 9, from `--by-vy`):

| True vy (lines) | vertical_fast V = 8: vy mean, within 0.5 | vertical_fast V = 7 | vertical_fast_noise V = 8 | vertical_fast_noise V = 7 |
|---|---|---|---|---|
| 7.00 | 0.010, 99.8% | 0.010, 99.8% | 0.035, 99.3% | 0.023, 99.6% |
| 7.50 | 0.043, 99.9% | 0.512, 99.8% | 0.024, 99.9% | 0.507, 99.9% |
| 7.75 | 0.006, 100.0% | 0.769, 0.0% | 0.020, 99.9% | 0.763, 0.0% |
| 8.00 | 0.004, 100.0% | 1.018, 0.0% | 0.060, 99.2% | 1.021, 0.0% |
| -7.00 | 0.051, 98.7% | 0.045, 98.8% | 0.142, 97.3% | 0.119, 97.9% |
| -7.25 | 0.105, 100.0% | 0.250, 100.0% | 0.171, 99.7% | 0.255, 99.8% |
| -7.50 | 0.018, 99.8% | 0.510, 99.8% | 0.123, 98.9% | 0.562, 98.9% |
| -8.00 | 0.006, 99.8% | 1.157, 0.0% | 0.036, 99.4% | 1.013, 0.0% |

Each strip has 16,080 blocks in vertical_fast and 15,544 in vertical_fast_noise. The slower strips of vertical and vertical_noise gave the same figures as in release 1.0 at both depths.

## Edge sequence

The edge sequence (`seq_edge.txt`, 8 fields) moves the left half of the picture down and the right half up by 8 frame lines a field. The check counts the valid blocks with vy = +32 and -32 on the first and last block rows over fields 0 to 3, by parity, and fails when a count is zero:

| Parity | Row | V = 8: vy = +32 | V = 8: vy = -32 | V = 7 |
|---|---|---|---|---|
| 0 | 0 | 54 | 106 | 0 and 0 |
| 0 | 67 | 115 | 66 | 0 and 0 |
| 1 | 0 | 99 | 200 | 0 and 0 |
| 1 | 67 | 233 | 159 | 0 and 0 |

Parity 0 is field 2 alone, and parity 1 is fields 1 and 3. The same counts came from the packet file of `me_run --fields 4` read back word by word. At V = 7 the check fails, as it must, and `make -C model check-fail` keeps that case. Over the whole sequence 99.6% of the used blocks are within 0.5 pixel and 0.5 frame line at V = 8.

We chose the texture settings by trial with the same check. With upper frequency limits of 0.15 to 0.3 cycles per line, 15 of 24 variants left at least one count of row 0 at zero. With 0.1, all 36 variants (12 seeds at contrast 20, 24 and 32) met the check with smallest counts of 11 to 68, and seed 3 at contrast 24 was kept. The contrast of 24 keeps every sample between 19 and 243, so the testbench's move of 0 and 255 to 1 and 254 does not change the input.

## What limits accuracy

- vx is in whole pixels, so a sub-pixel pan leaves an error of up to 0.5 px by design. The pan at 3.25 px gives 0.25 px, the strips at 2.5 and 1.5 px give exactly 0.5 px, and the vx figures above are mostly this quantization.
- vy has a quarter frame line step. At 0.9, 1.1 and 2.9 lines per field the nearest step is 0.1 line away, which sets the floor of those strips.
- At V = 7 the strips of 7.5 lines a field settle on the clamp at 7.0, exactly 0.5 line away, so they still count as within 0.5 although the vy mean shows the clamp. The strips at 7.75 and 8.0 lines fail in every block.
- The strips moving up by 7.0 lines are the weakest at V = 8 (98.7% without noise). Their misses lie in rows 0 to 3 of the first fields, where the recursion starts with only the left neighbour and the previous field's vectors, and fall from 89 blocks in field 2 to 1 in field 9.
- In flat areas the cost is the same for every candidate, so slot 0 (zero vector, no penalty) wins. In the pan 3,762 of the 4,524 flat blocks took (0, 0) against a true (3.25, 1.5), which is the gap between the all-blocks and textured rows.
- A scene cut is not detected. Field n+1 after the cut still uses the pre-cut field n-2 through bank 0, so its vertical accuracy falls to 44.6% within 0.5 line. The recursion recovers over the next two fields.
- Zoom motion varies across the picture, so each block's vector differs a little from its neighbours' and the recursive candidates reach it only through the update steps.

## Release 1.0 figures

These were recorded at V = 7 on commit 6783400 and held for release 1.0 (dbb7cbd), whose model was unchanged. They used the four cases of that time and the same measure:

| Sequence | Blocks used | Undefined | vx mean | vx p95 | vy mean | vy p95 | vx within 0.5 | vy within 0.5 | both |
|---|---|---|---|---|---|---|---|---|---|
| pan | 126,951 | 3,609 | 0.331 | 0.500 | 0.098 | 0.500 | 97.0% | 96.8% | 96.8% |
| pan, textured only | 122,427 | | 0.242 | 0.500 | 0.055 | 0.500 | 99.9% | 99.8% | 99.8% |
| vertical | 129,000 | 1,560 | 0.000 | 0.000 | 0.038 | 0.100 | 100.0% | 100.0% | 100.0% |
| vertical_noise | 124,700 | 5,860 | 0.501 | 0.500 | 0.061 | 0.250 | 99.9% | 99.6% | 99.6% |
| zoom_cut | 114,240 | 16,320 | 0.296 | 0.520 | 0.224 | 0.829 | 93.8% | 86.6% | 83.8% |
| zoom_cut, textured only | 110,336 | | 0.263 | 0.488 | 0.208 | 0.765 | 96.5% | 88.4% | 86.2% |

## Not checked

The scenes are synthetic sinusoid textures with at most 3 codes of noise. We did not run natural video, interlaced sources with vertical pre-filtering, motion past 8 lines a field, or fast vertical motion combined with zoom. The first field after a cut is excluded from the figures rather than judged. The edge check shows the model's vectors only. Whether the RTL gives the same words on the edge sequence is for the full 1080i testbench run, which was not part of this run.
