diff --git a/model/cdm_model.py b/model/cdm_model.py
index cf2169f..88b9ff1 100644
--- a/model/cdm_model.py
+++ b/model/cdm_model.py
@@ -23,6 +23,14 @@ PASSES_ADDRESS = 0x008
 THRESHOLD_ADDRESS = 0x010
 LANE_WINDOW_ADDRESS = 0x400
 LANE_WINDOW_STRIDE = 0x80
+GAIN_WORD = 16
+
+# GAIN FORMAT
+UNITY_GAIN = 0x80
+GAIN_FRACTION_BITS = 7
+
+# Bits 31:8 of a gain write carry this pattern, which the lane must ignore.
+GAIN_FILLER = 0x5A5A5A00
 
 
 def saturate(values, width):
@@ -45,11 +53,21 @@ def code_bits(words):
     return np.array([(words[n // 32] >> (n % 32)) & 1 for n in range(POINTS)], dtype=np.int64)
 
 
+def scale(power, gain):
+    """Power times gain / 128, rounded half up."""
+    return (power * gain + (1 << (GAIN_FRACTION_BITS - 1))) >> GAIN_FRACTION_BITS
+
+
+def unity_gains():
+    return [[UNITY_GAIN] * CHANNELS for _ in range(LANES)]
+
+
 @dataclasses.dataclass
 class Config:
     codes: list = dataclasses.field(default_factory=lambda: [[0] * 4 for _ in range(LANES)])
     passes: int = 0
     thresholds: list = dataclasses.field(default_factory=lambda: [0xFFFFFFFF] * 4)
+    gains: list = dataclasses.field(default_factory=unity_gains)
 
     def writes(self):
         result = []
@@ -60,6 +78,13 @@ class Config:
         result.append((PASSES_ADDRESS, self.passes & 3))
         for run in range(4):
             result.append((THRESHOLD_ADDRESS + 4 * run, self.thresholds[run] & 0xFFFFFFFF))
+
+        # the whole table once any gain differs from its reset value
+        if self.gains != unity_gains():
+            for lane in range(LANES):
+                for channel in range(CHANNELS):
+                    address = LANE_WINDOW_ADDRESS + LANE_WINDOW_STRIDE * lane + 4 * (GAIN_WORD + channel)
+                    result.append((address, GAIN_FILLER | (self.gains[lane][channel] & 0xFF)))
         return result
 
     @classmethod
@@ -76,6 +101,8 @@ class Config:
                 word = (address - LANE_WINDOW_ADDRESS) % LANE_WINDOW_STRIDE // 4
                 if word < 4:
                     config.codes[lane][word] = data & 0xFFFFFFFF
+                elif word >= GAIN_WORD:
+                    config.gains[lane][word - GAIN_WORD] = data & 0xFF
         return config
 
 
@@ -191,6 +218,8 @@ class Model:
         self.config = config
         self.bits = np.array([code_bits(words) for words in config.codes])
         self.signs = 1 - 2 * self.bits
+        self.gains = np.array(config.gains, dtype=np.int64)
+        assert self.gains.shape == (LANES, CHANNELS) and np.all((self.gains >= 0) & (self.gains <= 0xFF))
         self.saturations = collections.Counter()
 
     # DESPREAD
@@ -238,11 +267,13 @@ class Model:
         self.saturations["spectrum"] += count_real + count_imag
         return out_real[..., BITREV], out_imag[..., BITREV]
 
-    # POWER AND DETECTION
-    @staticmethod
-    def totals(spectrum_real, spectrum_imag):
+    # POWER, GAIN AND DETECTION
+    def totals(self, spectrum_real, spectrum_imag):
         power = spectrum_real * spectrum_real + spectrum_imag * spectrum_imag
-        lane_sums = power.sum(axis=1)
+        assert np.all(power <= (1 << 31))
+        scaled = scale(power, self.gains[:, :, None])
+        assert np.all(scaled < (1 << 32))
+        lane_sums = scaled.sum(axis=1)
         assert np.all(lane_sums < (1 << 36))
         totals = lane_sums.sum(axis=0)
         assert np.all(totals < (1 << 38))
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5952812..eb885da 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -33,6 +33,16 @@ def signs(codes):
     return np.array([1 - 2 * cdm.code_bits(words) for words in codes])
 
 
+def random_gains(rng):
+    """Sixteen different gains a lane, 0 and 0xFF among them, never unity."""
+    choices = [gain for gain in range(1, 0xFF) if gain != cdm.UNITY_GAIN]
+    gains = []
+    for lane in range(cdm.LANES):
+        table = np.concatenate([[0, 0xFF], rng.choice(choices, cdm.CHANNELS - 2, replace=False)])
+        gains.append([int(gain) for gain in rng.permutation(table)])
+    return gains
+
+
 # SCENE SYNTHESIS
 def scene(rng, codes, targets, noise):
     """targets: (Doppler bin, amplitude, angle in radians); one complex gain a transmitter each."""
@@ -278,6 +288,40 @@ def case_framing():
     return config, beats
 
 
+def scaled_totals(config, real, imag, offset):
+    """Run-0 totals with the gains, rounded by adding offset before the shift."""
+    model = cdm.Model(config)
+    spectrum_real, spectrum_imag = model.fft(*model.despread(real, imag))
+    power = spectrum_real * spectrum_real + spectrum_imag * spectrum_imag
+    return ((power * model.gains[:, :, None] + offset) >> 7).sum(axis=(0, 1))
+
+
+def case_gain():
+    rng = np.random.default_rng(808)
+    config = cdm.Config(random_codes(rng), 2, [NEVER, 100000, 0, NEVER], random_gains(rng))
+
+    # The weakest target of run 0 lies one step of T >> 6 above the threshold only when exact
+    # halves round up, so rounding down, truncation or an ignored gain changes K.
+    for attempt in range(500):
+        real, imag = scene(rng, config.codes, random_targets(rng, 5, (1200, 2500)), 30)
+        half_up = scaled_totals(config, real, imag, 64) >> 6
+        half_down = scaled_totals(config, real, imag, 63) >> 6
+        ranked = sorted(range(cdm.POINTS), key=lambda v: (-int(half_up[v]), v))
+        edges = [k for k in range(1, cdm.MAX_TARGETS)
+                 if half_up[ranked[k]] > half_down[ranked[k]] and half_up[ranked[k + 1]] <= half_down[ranked[k]]]
+        if not edges:
+            continue
+        config.thresholds[0] = int(half_down[ranked[edges[0]]])
+        runs, _ = run_gate(config, real, imag)
+        unity_runs, _ = run_gate(cdm.Config(config.codes, config.passes, list(config.thresholds)), real, imag)
+        if counts(runs)[0] == edges[0] + 1 and all(counts(runs)) and runs[0].bins != unity_runs[0].bins:
+            break
+    else:
+        raise AssertionError("no scene whose run-0 list depends on rounding half up")
+    assert len(counts(runs)) == 3, counts(runs)
+    return config, cdm.pack_gate(real, imag, 0x0CA)
+
+
 CASES = {
     "smoke": case_smoke,
     "workload": case_workload,
@@ -287,6 +331,7 @@ CASES = {
     "saturation": case_saturation,
     "framing": case_framing,
     "boundary": case_boundary,
+    "gain": case_gain,
 }
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 4b3a15b..378c6b3 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,4 @@
+import fractions
 import math
 import pathlib
 import subprocess
@@ -120,6 +121,68 @@ def test_single_noiseless_target_cancelled_in_one_pass():
     assert all((int(runs[1].totals[v]) >> 6) < 16 for v in range(cdm.POINTS))
 
 
+# GAIN
+def random_spectrum(rng, limit=32768):
+    shape = (cdm.LANES, cdm.CHANNELS, cdm.POINTS)
+    return rng.integers(-limit, limit, shape), rng.integers(-limit, limit, shape)
+
+
+def plain_totals(spectrum_real, spectrum_imag):
+    return (spectrum_real * spectrum_real + spectrum_imag * spectrum_imag).sum(axis=(0, 1))
+
+
+def test_unity_gain_is_bit_exact():
+    rng = np.random.default_rng(11)
+    spectrum_real, spectrum_imag = random_spectrum(rng)
+    model = cdm.Model(zero_config())
+    assert np.all(model.gains == 0x80)
+    assert np.array_equal(model.totals(spectrum_real, spectrum_imag), plain_totals(spectrum_real, spectrum_imag))
+    power = np.array([0, 1, 63, 64, 65, 127, 128, 12345678, (1 << 31) - 1, 1 << 31], dtype=np.int64)
+    assert np.array_equal(cdm.scale(power, 0x80), power)
+
+
+def test_gain_rounds_half_up():
+    # exact halves, one below and one above, then random values against exact fractions
+    assert [int(cdm.scale(1, 64)), int(cdm.scale(3, 64)), int(cdm.scale(5, 64))] == [1, 2, 3]
+    assert [int(cdm.scale(63, 1)), int(cdm.scale(64, 1)), int(cdm.scale(191, 1)), int(cdm.scale(192, 1))] == [0, 1, 1, 2]
+    assert int(cdm.scale(129, 0x7F)) == 128 and int(cdm.scale(0x40, 0x03)) == 2
+    rng = np.random.default_rng(12)
+    power = rng.integers(0, (1 << 31) + 1, 5000)
+    gain = rng.integers(0, 0x100, 5000)
+    power[:2000] = rng.integers(0, 1 << 16, 2000) * 128 + 64
+    gain[:2000] = 1
+    scaled = cdm.scale(power, gain)
+    for p, g, s in zip(power.tolist(), gain.tolist(), scaled.tolist()):
+        assert s == math.floor(fractions.Fraction(p * g, 128) + fractions.Fraction(1, 2))
+
+
+def test_gain_zero_and_full_scale():
+    rng = np.random.default_rng(13)
+    spectrum_real, spectrum_imag = random_spectrum(rng, 6000)
+    config = zero_config()
+    config.gains[1][5] = 0
+    config.gains[2][9] = 0xFF
+    totals = cdm.Model(config).totals(spectrum_real, spectrum_imag)
+
+    power = spectrum_real * spectrum_real + spectrum_imag * spectrum_imag
+    expected = power.copy()
+    expected[1, 5] = 0
+    expected[2, 9] = (power[2, 9] * 255 + 64) >> 7
+    assert np.array_equal(totals, expected.sum(axis=(0, 1)))
+    assert not np.array_equal(totals, power.sum(axis=(0, 1)))
+
+
+def test_gain_range_bound():
+    # full-scale spectrum values give p = 2^31, the largest power
+    spectrum = np.full((cdm.LANES, cdm.CHANNELS, cdm.POINTS), -32768, dtype=np.int64)
+    config = zero_config()
+    config.gains = [[0xFF] * cdm.CHANNELS for _ in range(cdm.LANES)]
+    totals = cdm.Model(config).totals(spectrum, spectrum)
+    assert int(cdm.scale(1 << 31, 0xFF)) == 4278190080 < (1 << 32)
+    assert 16 * 4278190080 == 68451041280 < (1 << 36)
+    assert np.all(totals == 4 * 68451041280) and 4 * 68451041280 < (1 << 38)
+
+
 # DETECTION
 def test_ranking_and_tie_rule():
     totals = np.full(cdm.POINTS, 64 * 5, dtype=np.int64)  # (T >> 6) = 5, not above a threshold of 5
@@ -200,6 +263,18 @@ def test_register_writes():
     assert (0x400 + 0x80 * 2 + 4 * 3, 0x100B) in writes
     assert (0x008, 3) in writes and (0x01C, 40) in writes
     assert cdm.Config.from_writes(writes) == config
+    assert len(writes) == 21 and all((address & 0x7F) < 0x10 for address, _ in writes if address >= 0x400)
+
+    # a gain table is written whole, words 16 to 31, and bits 31:8 of its data are ignored
+    config.gains[1][3] = 0xFF
+    config.gains[3][15] = 0
+    writes = config.writes()
+    assert len(writes) == 21 + 64
+    assert (0x400 + 0x80 * 1 + 4 * 19, cdm.GAIN_FILLER | 0xFF) in writes
+    assert (0x400 + 0x80 * 3 + 4 * 31, cdm.GAIN_FILLER) in writes
+    assert cdm.GAIN_FILLER & 0xFF == 0 and cdm.GAIN_FILLER >> 8 != 0
+    assert cdm.Config.from_writes(writes) == config
+    assert cdm.Config.from_writes([(0x400 + 4 * 16, 0xFFFFFF42)]).gains[0][0] == 0x42
 
 
 def test_committed_cases_match_generator():
diff --git a/tests/cases/gain/amp.hex b/tests/cases/gain/amp.hex
new file mode 100644
index 0000000..dbe1179
--- /dev/null
+++ b/tests/cases/gain/amp.hex
@@ -0,0 +1,304 @@
+0187c194fd3a0724f609026602690655ff9304c1
+0187c1940947015b02b108d80452fa370492fdf5
+0187c194006ef6e20a07fcd3fa71fb90ff73fc01
+0187c194f7a0ff9bfb13f797fa0606c3fae500fe
+0187c19401e20812f9dd044507500315032402c8
+0187c1940703fb8a056c061d0153f9f101cefd60
+0187c194fac2f87b0412f88df746ff12fbb5fc82
+0187c194f80e064cf9b5fd34016d0a37fe1b0538
+0187c194068905ddfd0906700889ff3202ed013a
+0187c194043bf95b06dbffefff36f7020134fbfc
+0187c194f729fcf4fe18fac3f8160483faf701d0
+0187c194fe6109e5f9dd020a054a069201b103d7
+0187c194094401c80448063f08c7fa57050aff52
+0187c19400c0f6e603aefb65f8ddf84bfd09fc00
+0187c194f7ea0215fb41fc8cfaf60587fe81031a
+0187c195036707c6fd8a078d066804db03bf02d3
+019a8194f977fc7cff88077c0369fc6804790499
+019a8194fab104bf06e0fd75fd84fb7f065ffb09
+019a8194053c054afdbcf9a1fb7305e4f9d2fb25
+019a81940311fb70f66200ec0509032ffb7d049f
+019a8194fb63fc0b010a09370621fc7005cf060d
+019a8194fb6706c706c7015afad5fabd0484f950
+019a81940580048900c2f873fd5e0339fb23fb31
+019a8194063afc02f8ff022203ac0481fa180611
+019a8194fb41faf8007807d503c3f962066103e5
+019a8194fc7e04000a98008bfbc7fc8e047dfb20
+019a819404c8054e00a3f782f9f503abf98bfa93
+019a8194059ef9eaf926fd9304df0395fc4f0623
+019a8194fc3bfa18ffc708400239fd35047704c8
+019a8194f8f6031207d5fe85fb67fb6b0512fa0b
+019a819403f0051c0127f67dfcb50614fac4fcc2
+019a819504d2fccaf513fe9502da040afb39041b
+01a4a19406b8ffeb048cfbbfff30fc35fd14fcb5
+01a4a194fb4402bcfff807f103e5016f03f700a7
+01a4a1940125fb74fe9af92dfcc9ff27fbd80162
+01a4a194030406c0060101a5029dfc90018ffc7d
+01a4a194fd7cfb3ff7e800fefe5202f7ffed04f7
+01a4a19404f7fe61060dfc72fe62fc0cfdf8fd17
+01a4a194f9c2039afff7055602220197043400b5
+01a4a194036cfbacfc04f750fadc0003fb3c016e
+01a4a194024903c0038404c9023bff0b0294fdd4
+01a4a194f9eafa77f9d601f8fec0045701450467
+01a4a19403da023006c5fa8eff12fcb2fe14fb42
+01a4a194fbdf03d0fbd3055d0258035a02eb0152
+01a4a194031af9dafc49fba3fcee0119fc090201
+01a4a194fef905850763062f04f5fea9041cfc8a
+01a4a194fbbcfdbdfa80fe2aff5c0282ff6002a3
+01a4a195071401fb0448fbb3ff71fbebfc91fc38
+040c099401cd0438fc5501a1ffb70454049c00f2
+040c099404bbff2d01230408041b0132012efaed
+040c0994006cfb830479fff7016afc77fb0bfe87
+040c0994fc2eff440085fc09fcd3fe87fd29049c
+040c0994ff86036cfcecff1bfe5a037a0460037b
+040c099403ea0084ff36031e039a022b0384fcc9
+040c09940126fb79035400a10320fcd8fd3afbff
+040c0994fbbefdb5019cfc9efd73fc6dfc0002fe
+040c0994fce00369fcc5fd7bfc9501c4024e0471
+040c0994029802e7fd4a02280181035d058cfe4b
+040c0994028bfdab016002c90384fe4dfefbfa90
+040c0994fd2ffd2c027cfe6afea9fbfafadbffc4
+040c0994fc6002d4fe6ffd64fb69008aff9f0550
+040c099401de0482fc630150ffc1046805080067
+040c09940494ff3800aa040303de00e50163fa96
+040c0995ffdffc2603bc008600e7fc48fa31fe06
+041b6994fce7026a00540588fca7fe04fc0aff5f
+041b6994fdff039202db0495fc4dffedfcaf0154
+041b6994ffd5040e04bb024dfbde0147fd630209
+041b6994018b03de044c008bfd8e02e0fe4202c1
+041b699402f502980447ff06fe8303e9ff5103c4
+041b699403a201400450fdb50036037a01340397
+041b6994039dffe302abfb5901de03e902bf02bc
+041b699403b0fe85005bfaa002ea0264033a0139
+041b699402d9fceffde0fbb9042800c703a5ffe8
+041b699400fdfbacfce3fc91036cffa00325fe97
+041b6994fef7fc21fbdafe1d036dfdce0254fd42
+041b6994fdc6fd2dfac7ffc00297fced013bfcc6
+041b6994fd4cfdd9fb98022a0039fb9affb6fc40
+041b6994fc24fed7fcb403e4fef6fc57fe21fc8c
+041b6994fb9100cbfe940466fd7efd80fc9dfe1e
+041b6995fcc9031a008d0527fcfdfda6fca8ff9b
+0427c994001dff3d01dcffe2fdd3ff3500f6006a
+0427c994fe8d00c100ebfe87001a02d500d70071
+0427c994010900bbfd44ff6e01beffa0ff51fe22
+0427c9940117ffc6006c01f50059fd84ff7d00d4
+0427c994ff06fea301e300a3fcde00b9ff8e014d
+0427c994ffb401130001fcf70072021e01f6ff1d
+0427c99400a400c1fe0700ac02c90052ff4dff72
+0427c9940109fe64ff9c020eff0ffd38fe5dffbe
+0427c994febbffc602e9ff6cfe3c00b3013e01f7
+0427c994ff3800a6fefffe4b004f02cd00b0ff55
+0427c99401810089fde6fff902affeaa0008fe0c
+0427c994ffa4fedf010702aaff7cfe4ffe2e017b
+0427c994ff15ff90014bfef4fd88004b00a500b3
+0427c994ffb801a9ffd8fe27017801da0221ffaa
+0427c99400c9ffabfde9015d0133ff56fe40fe5c
+0427c9950056ff7b010500cfff5ffdb9ff350094
+043a89940071ff5201c7ffeb00fa01da004aff8a
+043a8994000c00ca003cffb800800100fde00042
+043a8994ff91ff36febfff150104fd1f015f0143
+043a899400b5001b00b901a4fe62011600c9001d
+043a8994fef8002100bbffe4fefd00e2ff62fe43
+043a89940057ff8a00affded03540064ffcc01c7
+043a8994000800fafe44009afed1fe6800aa0043
+043a8994ffa0ff27ffdd0082feaffee30177fe5f
+043a89940077005a01e000150033035ffe220019
+043a8994ff1d0091fea3fe720145fe930014005b
+043a89940100ff97ff09001a00cefe4701a90058
+043a89940008007900040235fc8a00e3feaefe12
+043a8994ff55ff38010bfed7015f0112ff46007c
+043a899400cf00d5ffdfff8c01ed00b3fff801c9
+043a8994ffc1fffcfe2800c9fe81fceb0113fe51
+043a8995009cfed6019600e0ff48016ffefd000d
+044889940014fecdfe53002aff4dff990142ff30
+04488994feac0054ffac00efff8e00efff1eff33
+04488994fffa01510109ffd1019500bafeba00d3
+0448899401ae0073ff58feb90114fea1010d01c3
+04488994005bfea6fe18ffd4ff2cfe6501aeff8e
+04488994ff0aff62ff110226fec900a60025fe30
+04488994ff7c014c01270153007300abfe830034
+04488994013f00490162ff6200ddff2c002b012b
+0448899400d8fecaff11ff5cfed8fee701d0ffe7
+04488994fea2fef7ff59012ffea10080ffebfe0c
+04488994ff1700c2019901b1ffff0179fe5dff59
+04488994009601160214fed300bf001bff220195
+0448899400d6ff170003fde10028ff99011a006d
+04488994ff4fff2bfe45ffdfff3d00400088fef6
+04488994fe9300a600530102002600e0fe64ff69
+0448899500900153017dff8700f800beff3b0153
+045bc994ffcd01080016febeff4f02bdff750120
+045bc994008e0071fe76fec30195016a00a70157
+045bc9940001ff49fe51009201abff7901120096
+045bc994ff36004bff860151ff4cff7000d5ffbc
+045bc994ffbf01160061003efff1011d006d001f
+045bc9940134008cff67000b01f3014000c60012
+045bc994009fff83ff14011a0210fe1c0152ff55
+045bc994ffc8ff6700b301cfffbbfdb60046fe7d
+045bc994ffef008201a10084fe20ffc2ff4bfece
+045bc994009000110108ff2f005d00a3ff4effed
+045bc99400b0ff3b0003ffbe00d9ff32ffc0ff9f
+045bc994ff80ff4300700030fec1fdd1ff6cff3e
+045bc994ff63ffbf0159ff94fd930064fe63fff7
+045bc994ffda00660073fe55fee90213fef50113
+045bc994ffe6ffd7ff1ffe7d012d00d90015015b
+045bc995ffdfffbefeb9fff60006ffc300420060
+046ba994feffffe30099ff49ff880196fe7c01e0
+046ba994ff3c00660002fdeb0123018f00290163
+046ba994ffa80052fdedfefe014c003e00ec008a
+046ba994ff6e0077fe29007300aeff8dff73005a
+046ba994ffa200e1ffa80124003b0067004c0133
+046ba994006b0100ff7c0034012e004501860176
+046ba99400a3006fff42006701bdfef901ccff34
+046ba99400850020ff4001b6fffdfdee00e1fee7
+046ba9940098004d00a50189fed7fee4ffadff72
+046ba99400f8ffd601ab00f7ff45005500c6ff68
+046ba99400bcff35010effb20021ff7e005bfefa
+046ba994fff5ff1f00caff96ff4ffedaff2dfe2c
+046ba994ffe2ff7b0098002efdc3fff1fec1ffa4
+046ba994ffedff72015cff3efed301a9fe940044
+046ba994ff7dff2a00ecfe65007301aeff8e002a
+046ba995fef7ffbdfefefe1100990010ff1000b0
+04766994feb700d6ff70fee8003d012efdff0084
+047669940039017bffaaff5d00ac009e002c019a
+047669940049ffa7feee0010000f00710153007e
+04766994ff610013ff88ffc4007b00d4fff2fe65
+04766994ff3f0195ff830073015e00ddfe740058
+04766994016e0128feec003401abff51ff9f0232
+04766994017bffe2ffe9011300c4fea60296009f
+047669940011ff04001d0140ff8dff1800fcfe34
+04766994003d004c00d700060022ff9dfe55fec0
+0476699400af00150059007f005aff37ff7b01ea
+0476699400f3febd002d0052ff54fe5601dc00a1
+04766994ff9cfefa01900043fe50ff770167fd96
+04766994ff15ff3b00b7ff37fe7600d0fddffe96
+04766994ff9200060014fe96ffd700e2fe520128
+04766994ff3afff9ffb70009ffcd006601480182
+04766995ffa9ffe10004ff65ff33005400cbfea7
+04089194003a01de0184001e011800c2fec000cf
+04089194019fffb00063ff0c00bafe8b012200e1
+040891940007fe2eff4b0027fe22fe9a0186ff73
+04089194fdd40002006c010ffe160194ff69fdf5
+04089194ffcf01e601cd000600c5020dfeab001c
+0408919401ec00a700ccfe2f01a9ff7eff9b0159
+040891940077fe0dfee8fe9aff3afedf0167ffa5
+04089194fe5fff7dfed30092fe9d0118ffc1fedf
+04089194ff2c01da0092008f01220206fe20ffa0
+0408919401e700be00a7feeb022bff8dffb201ca
+04089194010bfe8dfe88feae0047fe2200ef00de
+04089194fe89feb2fe1100ebfec0ffcf00eafee3
+04089194ff040148000d020d002800e7fefeffd6
+0408919400f80127016d00390167ffb8ff5800e4
+04089194015cfed3fff8ff0e0009fe3b017b011d
+04089195ff14fec3fea3007efe87ff1d00fbff28
+0416719401fafed1008a01170005fe910200ff65
+04167194ff89fdfe003500bfff4afedcffb3fde1
+04167194ff44007101030090ff26ffa2fdeaff9d
+0416719400ed007900fd0062ff81ffaeffa80214
+041671940157fe0a00dcff7dff2aff5101da0021
+04167194fe66fe0d0103ffbdfe29000f0054fdc6
+04167194fda500370091fefefebb019dfd51ff8d
+04167194ffee019b0032fe7a007a01b4ff220267
+04167194005dffbfff1bff6200b8003802350151
+04167194ff1aff3bff7dff81ffa0004e00fafdf9
+04167194fe510169ffc4ff7c001a01b1fe32ff2b
+04167194004a01eafe5fff58021d0119feea0230
+0416719401b600e2fe9f00c40209fedd02320135
+041671940097ff79ffa501a90004fe63019dfe67
+041671940035fff0005e003effafffebfeb0fe51
+04167195007500c3ffb1008c00f9ffd7fed50108
+042bb1940132ff2afe9e00250091fe16014dfe2b
+042bb1940079ff25ff2a02a3ff14fe05ffb4fe9d
+042bb194ffb5ff1c025b0189fe77ff83ff61ff8d
+042bb1940049ff790230ff3eff1800140066ff4e
+042bb194ffb5ff0aff9ffe72ff7fffa1ff56fead
+042bb194fefafec4ffdc0095fe60ffbafe45ff33
+042bb194fe82006b0134009ffe2b011efea700df
+042bb194ff4500bb01b5fe16ffab0259ff5300be
+042bb19400250044ff52fdf00104014fffa9008d
+042bb194feee0042fde4ff3f00d4003eff5a012d
+042bb194ff55013eff7a00e3000a00bb00490134
+042bb19400df01ee000200170123013900ea0112
+042bb1940161fffdff82fedc0255003000d3006a
+042bb1940098ff8cfe0e00740186fe3c015d0034
+042bb194ffe3008ffebf01cbfff6fe500124ff9e
+042bb195018c003f014301f7ff82ff7600bafed3
+043bd194005bfee00036012100aafd0d00ebfeb4
+043bd194ff6fffda019500cffdecfecfff5afe74
+043bd19400c3009901b2ff70fece00a2fefcff69
+043bd1940136ff190086fe8300e40068ff650045
+043bd194ffc6fe0fffbcff5fffb2fe5fffc3ff84
+043bd194fe72ff8e0027ffcdfdf1ff18ff19ff84
+043bd194ff4b009700a3feedfde00201fe44008a
+043bd194004f0009ff49fe5f0080020bff8f01a1
+043bd194ff4dff5efe19ff5c0197006d00b30143
+043bd194febb004bfec50105ff94ff4b008affe7
+043bd194ff7e0178ffe500b9ff5000fcffdf007d
+043bd194008c00e7ffcbffdb00f6023c00590139
+043bd19400ac0048febe009402c1ffc101ef0068
+043bd19400210034ff9001cf014afdf80153feeb
+043bd19400770060015c019ffeabfea8ffe2fe93
+043bd19500cc005c0179ffd9ffd200acffc7ffea
+044c1194feedfe0d0187ff13ffaffedefee0ff3f
+044c1194fd8cfff5ff9afe5bfec3ffe9ff1d00dc
+044c1194fec20230fe4dff7bffc800b600f5001c
+044c1194012000feff9c01100085003b0040fee8
+044c1194003eff5e00550020ffe9ff2ffe4bfefb
+044c1194fe53004fffdaff25ff06fff4feb60154
+044c1194fffe028efeaf0053ff490121005a01a0
+044c1194025b0161ff6c011c00e700ec0147ffa1
+044c119401e0fe7700da011e00e1ffb4ff7aff6b
+044c1194ff7efeff009dfff4ffa6ff3dfed900b5
+044c1194ffbd00a80040ffa8ff7a00ab00fc01c3
+044c119401d80025ffd7008700b000eb01bdffe8
+044c119400f7fdf700a5005b0173ff6500a2fe41
+044c1194fecefde7014bffcaffddfea8feedffb9
+044c1194fe45002c0034febefed8ffb1ffd900af
+044c1195ff8f008fff7aff22fffd00f1017b0003
+045a91940042ff8100c2022b0019fe08007e00a6
+045a9194ffeeffa9021f00c3fe82fe8f00eeff4b
+045a91940079005701e0fed4fe5300baff1fff13
+045a91940079ff5effd6ff22fff30092ff040092
+045a91940024ff010055002b0003ff9e0098011c
+045a9194ff25ffa301d3ffa1fe51ffdf00c8ff50
+045a9194ff8affe00083fd46ff0601abff72ff3c
+045a9194ffdc003cfe31fe0500c501f3ff0b00c7
+045a9194ff7dffc1fdf300af014dfffa00b800cd
+045a9194ff9b001e00270076003fffe800d6ffa8
+045a9194ff5800b4ffbfff10ffff00baff91ff3f
+045a9194001a009bfd7fff9f019e0083ffa0006b
+045a9194008600acfe7a02560166ff250047007b
+045a9194003fffeb00d802660028fe540093ff98
+045a919400550020016f0001ff99ff74ffdeffa9
+045a919500360077ffe20029ffc3ff8bffa3ffd1
+0467d19400180043fff20074020e01b0fefcfff7
+0467d194fffeff6700730003022fff15ff960118
+0467d194fefa0044ffcbff04ff41fe84009e0161
+0467d194ff9d00f7febb0000ff9700f90137ffb8
+0467d19400ef00c8ff59016c01a700de0030ff8a
+0467d1940057ffa7014900ca01a0fdd5ff82004f
+0467d194ffddffd700a4ff16fee4fe19011e00a9
+0467d194001400cffed1ff78fe3700250141ff51
+0467d19400e9fffbff9301a9006600a1ffdffe2a
+0467d19400b9ff5a01b800db000aff38fee2ffdf
+0467d194ff97ff520159fe60feacff13ffbb0085
+0467d194ffe2ffd4feb9fed7fe97012400d6ff7e
+0467d194ffff0009ff150105ffbc0141ff20fee6
+0467d194fff1ff64016b00d600ab00affe5b000c
+0467d194ffaaffb900e2fe59000f0076ffa101aa
+0467d195ff25fff8fe9efea50055004a00a30071
+0474b194ff740040ff43ff5dff550005ffe30012
+0474b1940015ffdffff9ff86ffef0129002d007e
+0474b19400b8ff01fe8d0035ff8d0064000e002b
+0474b194fe44feffffa20051009b006600abfff0
+0474b194fe8600ad003e00c7ffc200e4fffbffbe
+0474b194006f01cfff1cff9f0093002effbcffb9
+0474b1940094ff37ffc20135013c00c9003d009c
+0474b194ff2affa1008801a60086ff3d0083ffa1
+0474b194febd01d4019eff3000c3ff300019ff09
+0474b19401c70136ffbbffc0ff8dfffafee00014
+0474b194016fff7cff7900aa0077ff3d00000097
+0474b194ff4afef30255008f0067ff8f00cc000a
+0474b194004a010c00b2fe24fee3fea8ff73fefe
+0474b194012a0016febefe35ff48ffe6ff1f0060
+0474b19400c7fe25ff300190fef200e800020145
+0474b195fefeff9f011affa70029ffd20108ffb4
diff --git a/tests/cases/gain/config.hex b/tests/cases/gain/config.hex
new file mode 100644
index 0000000..a812813
--- /dev/null
+++ b/tests/cases/gain/config.hex
@@ -0,0 +1,85 @@
+40011781421
+40454525d3b
+4088c9ce9f5
+40c3d6b5b63
+4801c14e2db
+484b1f64745
+488dd419efc
+48c0d6a2a88
+500c7a448aa
+5045fe4bb13
+508bcb28b8a
+50c35d52554
+5804dfd007b
+5842030661d
+5882e6e46cb
+58c742aa9d4
+00800000002
+010002052d4
+014000186a0
+01800000000
+01cffffffff
+4405a5a5aff
+4445a5a5ae8
+4485a5a5a00
+44c5a5a5a82
+4505a5a5afa
+4545a5a5a4a
+4585a5a5afd
+45c5a5a5a11
+4605a5a5a23
+4645a5a5a1a
+4685a5a5a02
+46c5a5a5aa2
+4705a5a5a2f
+4745a5a5a15
+4785a5a5a1f
+47c5a5a5a74
+4c05a5a5ae4
+4c45a5a5ade
+4c85a5a5a00
+4cc5a5a5ae5
+4d05a5a5a5d
+4d45a5a5aca
+4d85a5a5aa0
+4dc5a5a5a43
+4e05a5a5a81
+4e45a5a5ad3
+4e85a5a5a45
+4ec5a5a5a90
+4f05a5a5a7e
+4f45a5a5aac
+4f85a5a5aff
+4fc5a5a5acf
+5405a5a5aa6
+5445a5a5a00
+5485a5a5aec
+54c5a5a5a67
+5505a5a5a70
+5545a5a5af5
+5585a5a5a4c
+55c5a5a5aae
+5605a5a5a1b
+5645a5a5a36
+5685a5a5a63
+56c5a5a5ad9
+5705a5a5a3c
+5745a5a5aff
+5785a5a5a79
+57c5a5a5a9a
+5c05a5a5a86
+5c45a5a5a62
+5c85a5a5a64
+5cc5a5a5aaf
+5d05a5a5afe
+5d45a5a5a00
+5d85a5a5a6f
+5dc5a5a5a98
+5e05a5a5ab6
+5e45a5a5aff
+5e85a5a5aac
+5ec5a5a5a06
+5f05a5a5ad0
+5f45a5a5a84
+5f85a5a5a05
+5fc5a5a5a42
diff --git a/tests/cases/gain/cube.hex b/tests/cases/gain/cube.hex
new file mode 100644
index 0000000..52c9bcf
--- /dev/null
+++ b/tests/cases/gain/cube.hex
@@ -0,0 +1,512 @@
+0cadfdbfa45fef00eab071a214bfbd1f9c7
+0ca0707f7ae05930ef3f0a805b9e0d4ed5b
+0ca04c3db3d0d2c036d087b14d2e2b1ff02
+0caf18500cfe9e40cb817860e4ddfd0fba2
+0caf4100b9d080224ee193d0c13f538fa7f
+0ca18f1e7bf0195fdce0cd3ece213b3fcb1
+0cae33afb3d02cc18baff6a131cf9a2065b
+0caf62506c3eb1b09f6f36b18851bae09ce
+0ca036a0d211c5bf5d315580960fea8171b
+0cada03fa2b0ca60e7bf0270ef7003f14a4
+0caf0a80979036b13bc07bd013adb8607a6
+0ca0d7401a5fed71d28e1c10c3502b8ed3b
+0ca039cf80cfeb2ef780172f6a21aac1430
+0caec06fb22f586077d193826cff88e088d
+0cafa59e693f031f160eef40e5f197cf7d6
+0ca0ca2e3a91b1c03882098154e076c0421
+0cafdbc105b0ee80d89e19402e3f75f09b0
+0cae2d7043c063509ad23a71caef200eef2
+0cad2380c3bea0cf257fa971698e1771d64
+0caf0f5ee891477fd50fc9cf211f6a3066b
+0cafaf3ff34123805b01d2afe90f840e3f7
+0ca0128ef820e62e6751a1a108fe9befa28
+0ca0a2ff0b9049328b5080df0fbf130e7eb
+0caf6270179f408e59a0547f11808e603cd
+0caf3830f52f5fefe04f8efff5709af0622
+0caee88e35d0218fd33de13f4b3e02af421
+0ca1d2903bd09840030dca1d8e6e140f924
+0cae8d50b9f1e520d4219590943fbaef82c
+0ca0bf5061e0509efc11c91f04f14670f84
+0caff3fe50316231b6c152cf44e219c0625
+0cafd23ed2406a10014e93bde52fb46df44
+0ca23ebee2ded311e89fd280158ecc1ec7d
+0ca0d4b06860448f9a810010570fc5913d9
+0caea33f1b112d405d3fce127f5f0211a76
+0cadf72eb64f6580b191225e8dc14fcfb61
+0ca0cbcf8bffddf10910103f0b506970585
+0cafef304da1275f60eff6a03f1e78420b6
+0cae2ec0646f866f2f6f06ee299003ee23f
+0ca042a27cf12e715b01603f297122eea82
+0ca01dffc760a7f3094236ae856fde507cc
+0ca1908fee9fecfedc81297ec3f031a18d4
+0ca123c050602740c8b00fa0b0b0a4217d6
+0ca167e16e712360cd81294e4561f2717ae
+0ca03f6020c194008751c47fb64ea9ff6a4
+0cae78e19e1f99e0b6bf4c01c7e044506b0
+0caf24b07411d2df85b1306f74b0bd11692
+0caea19f52be9e204be13461f6df0d4eada
+0caea7ef260f656da6710a7e2e50cae12cc
+0caff4b16db0501157311592551fba0013b
+0ca0c26294603340b4d07e5f524f2bcf112
+0ca1afa1220e54e0db413fff49a14191345
+0cae897f54df0a4e68701fdf9bafeef24bf
+0ca0ca00e52ffcbf3f4eadafa4ee8061582
+0caeb1e0368efb6fce103690c5d01b82022
+0cade1a1afe22f3e95ae7cb145af378f816
+0ca158e125be8d211e601aaec961261f9f4
+0ca1094fed3efa80d9bfe041cedf17ffffa
+0cae91e1d18f71b16ec04a0227609c40d92
+0ca065cede1f9b70a30eaf01bd5fe5a0b9d
+0ca231907bdf876ee4202a201ad05c10341
+0cafbb70205e7edf0cef3c7d1e11a2af815
+0caee8803c307f0ff75f994e470053bef7c
+0caf8afe0a4ed1d1c49de0630b8eda9e920
+0cada46f64b0c83040000a8f59bf7d80108
+0cafd07007c19faf7b0189ae2e022390487
+0caf9310ff006e7e0192103fa2718ce1e7e
+0caf1d618970c95f71e033ff1c1fdf5f3bf
+0caea29fc8a183afbe306c0fbf3127a0560
+0ca0e5ffea012b2eb83e9a3fcf929fb020a
+0caeb24179bf8ac10e7fbcd10abf04afb02
+0ca2404f42300f4e368fd11e523ec3ef472
+0cae986fff910bfefc1f804e82bf74cfaa2
+0cafabdf346e8e7fc48e604fbca1f06f0c6
+0cafc41f6340063fafb25eef9b61814ed15
+0ca0f94ed5b0a2df316dc75fd1802e8f212
+0ca0402fe51f881ebebf806f2c9f8db2312
+0ca283a085902d7069600220644f55af574
+0ca0d0013baee10f65e0614e0cb1f76f53f
+0caeda80e4006412242300deae9edd4ff3a
+0cad9371a7bdf9706f9e62ce05af8bdea6f
+0ca1b43f140082aeca400e6f2cc09f7020b
+0ca0173f0d9047704dd044eebf20e7d119f
+0ca12fdf9c8151b1a9e1212ed511690f3c7
+0ca0f181fb7ef3a0649e0560ada1c52f8d2
+0ca06bff5a1f6bdef7814230823fbe2164e
+0ca05e0067ff81f0ec50292f1cd1cc5f441
+0ca1d2715d20c43e077083505eaff421313
+0caf5aef237f7a21b9dd1620be5f36ef705
+0ca185aecf330af066802c1f7c21bb607cd
+0ca1adc0d4a0a5200b4023cfe88f61e00e4
+0ca0211f8fe0af70ff4fbd11e3822350288
+0caf831ef5d003afcdcf010f3fae7c50407
+0caf8681106e0dd1d27d601054df50ee55d
+0ca149609420cd2e1edf3f600f0faf9ff67
+0caeae6154d28c3057b11b41cb6ec882697
+0ca0da31a112193f1fd0e55fd8ff7ac10c6
+0caf21eeb1af228f9f4e68e020b117ae3ed
+0ca044610b1eb2ff71f0882f58d17c3e33e
+0ca0eb1ff0c03910f2aea8af8dadbeee500
+0caf209004bf3e9f1f604060bc5f065da0a
+0caf22ef960e932feec1682285f0e17f1f7
+0ca2ecd21bf02170833020dfaabfcc90640
+0ca025bd9b5f9970dcbe2d0f64ae49d00c5
+0caf44d14b203bcf94ed495f4b015d71e06
+0caf6a0f9b90c9b13e501da13a2017a0760
+0cae043e5c60e3310bef265ecfcfb2200df
+0cafa28ea59fdd304f3f282062fede8e2b1
+0ca09500adde9131102dd81ea1f188e04b0
+0ca13bbf7de15f7f6951b9f092b0f4b217f
+0ca0488f806ea34f4cbea941529022debae
+0cafbee07931687fbc7f6ebd42700e419e8
+0ca1abc1894fa7f281ae4af1e0501f5061a
+0cafe78030002da0fdef7aef0aef67cfe68
+0cafb39fd7e0935032afe251c41f9fbe5b3
+0cae5ddd5640cf3ef7bda96eeb6e6b0ed59
+0ca060ef073fc2a19cd0c20095206e6f630
+0ca026deff2f2ce0feb148107671c1d0286
+0ca0cf4fd6d1f0501ad0bcf139901ece1da
+0ca29aaff53d628f8761f160c3c0183e852
+0cafe4bf6022063ff650581117afacf0222
+0cae1f7e8af0523e4050b3b0a5309cbf836
+0ca1b49e2bf0e4d088d0429f062f2abeb8d
+0ca05ecfc321d6d009618cfec61f3abd61d
+0cae664eb8904271ac309bd1d1b0b43041c
+0ca1989118a13c01b0dfb5e1bc5f4cd0316
+0ca0e38ebd9eb760ddb04f104f50feb0c78
+0cafec8f8041585f4272c0ff11a1053fc27
+0ca253d0e6ae17fecb7f4cff60f056eef15
+0cafa9016b20cdeed2fffd10636eadee878
+0ca0ea1f170ea8711c8ed340035ef6cf18b
+0caf9fae5d80268fb58052efaadf66022c8
+0ca03f51626ee11ffaa1086e53aed6b07f6
+0caf83403b20626f85912f2fb48e14fe44f
+0ca0cb2ea7511a1fc8806d5e9cf0782ee69
+0cad3b8ff64fb7c1442f44709870d81151c
+0ca0f2c15a4e6c01a0c0c90178709b3f84e
+0ca01ca14880f13f5511e3307e603d5f405
+0caf3e827d2035dfb80f806f3a1faa70722
+0caedf00e530bbb0b280dbc1757ed2a29d2
+0ca149dfbef0fa12b28f8d323050e72ec32
+0caefd6e5daf3f4f0aff3fe01490c04fc64
+0ca00e0f735030327810e210415f5b6fb69
+0ca00730a1504d8e9dcdabe00680caff6c8
+0ca0e90fcc12664fc99107311a7f1c21696
+0cafa36f91efd730ccae49b2ce9fdf0feaf
+0caeeb32704ff8c07d015c6f0d1fa07ecd3
+0caebab1ec3ee30ec1dff870e9cf41915bd
+0ca04e7e4af144ff9ff09570858e9b605ec
+0caefbd0763023105f40199d644f423ff93
+0caeff9ea00fdaae4c7fe79fef8da77fdbe
+0caee02d92e0cef05c3f6cbe416efbdf9f3
+0caef591fc1f2e7f7520edd132809761268
+0caf75a0760ec47db29fa0407e1f70edcce
+0cad9dfe3c6fd1b00a6eb1f173eed952704
+0caffc7eb1203a2e989e7ca0765e52ff90e
+0caf84f2f3d16cde7fb07cc0353fdac0b79
+0ca0fbdf3511356f59d1672f9c3ff1010fe
+0caf36ce5eafd76051a0818e736117cea17
+0ca0718f804e5dae650da01f3be11c6f40f
+0ca07c6cbb7f821003c05d1f2f5ef98034a
+0caf88f02dffe2ff8dd21f205b9f9bc0da4
+0caf674fd0618730b511b020c6cec751605
+0cad86807fc1c76f936f568033400fe0b8d
+0caf860fb7102e71bccf800f2dcf1071ac2
+0ca0542166d059e065e0aade34f04231d00
+0cafc26e6faf8b6fd75e44e01a2e623f3fc
+0ca03711c1f2299f6e6fa4f0a1bfaaff43e
+0ca0749f75f26be09cefa6ef8b91212ec1c
+0ca0d2dfa4cf785e17501dadc3718c2f72e
+0ca046f0a3f0db6f86b03ae112623c00039
+0ca0d14040c1c0af0edf74af4610dd10a37
+0ca1088e36b30e4f50afb510cc2e64ffdc5
+0ca108e10f2ef51fcc3100cff7a13a2ee25
+0caf5570d120a3bfcf41f9ef6080e1a0079
+0cafcc90546e34708950fc61d020056f2ba
+0caed14ee59fc78e6de1781ecaf1e9bf9b5
+0ca181001e12d6ff7cb1ed11034009d0faf
+0ca22570192141f073b14a7e912deb012e3
+0ca013e1bf9eb2f22060f060f1410431afe
+0cadd490f240024f7b9ed56ed581eaf113c
+0ca04ef02e30f4efc7efa8b02bc008b05b9
+0caef9b0be1e5bbf45d1dcefa5702111601
+0caff0610580545fde8fbfbfa2fe1e316ea
+0ca10ed000fece508e2f177ee5a0d66ef95
+0ca09540d59f3da1b1814bdf4f4f38314fd
+0cae90b187e1790fb96089804cb06c30ffe
+0caf3b0fafffa24fc1aee1210d7f15b200c
+0ca128203e802f6ef67136dee6af47ef819
+0caf99bf601e736f5feea02ec42122df3ea
+0caf0e701fa254e048be488f224f906eaae
+0cad55c04500e7f1cbafc0c1ba0d8e2f768
+0caf31eff1907611accf616fe28e77812d1
+0ca09c8fc9fde7be988f355dbe20da5fb6d
+0caefa107000705ede70d80f3f5215d0b7f
+0cafcfd2043ef76ef63f5d6f59509b5e9c1
+0ca028e08f70d3cfe52e5b600801821f6a5
+0ca0c35f7eaf2ffedeff0491a560a2c07b4
+0caf7fa2334feb1fdb7f5490139e6831018
+0ca1bbc0225fc94fb66fd7800dcef5cf7a6
+0caf9e004fb1a37f919ed61eb5ff61b0b32
+0ca0ab8eee6e46a0f3feb0cfb7de9cef0e2
+0ca0ce7eca601110857fa3beb17fd2ae6ad
+0ca0ebaf48cfaafe6d803e20161204cf06d
+0cae7f3eb450154dacc10d3f6a8064211fd
+0ca0684f1870465173812570e8df81f0d65
+0ca085601fc1109eaa2e7b3e5a80093e9d5
+0caff77031f0b4a16b91ab6e53de61d0645
+0caffee2233dc3e028ae136eff2092dfb3b
+0caf3aef2f0fdc4ea552843f887039ffcf2
+0ca11d0fccd198ef39fdbddf12900f4ffb3
+0ca2567ea7d1ad11227ff1cd5591960ec6a
+0ca00240635eb69fe85ffe61c1f16a6f16c
+0ca0e18ff38f11af83bf3cf02cf1614137a
+0ca013817a7fad51f3d021bfbb3137004b4
+0ca100d11b0e939df09f5ec1eb016d00d91
+0ca1a0bfe101b0d273f04db17f9ff05ee58
+0cafb7bde3e01c1f8bbfaf107270438049f
+0ca16011d490113fa4214d0088d223bfacd
+0caf8c500de08fa087427141dfb10e6f573
+0ca194ce69bdf86fce8f73e08cf0d591c6f
+0ca06bf134dfae42593e217110bfd4ef15d
+0caf7ecfe4bf1bde33ce6b20ef5f0a001ec
+0ca03da14521882fa832e3a2323007a103e
+0caf54009f20361e509eb41f3481ba3161a
+0caf06f150efeec16e4ef46f632fc14e0cc
+0ca116c11dce417ec44f8e3df4a0e1de889
+0ca16580a89f674f749ffa8097dde9e17cd
+0cafdb015f80a58f340122f0561f5fc000f
+0ca0584f6ba05e0ffa41b8efd0b1291d9db
+0ca1af4f6af087e0acf03010fee0b2216e1
+0caf600db0ef8d2f366fd07055af25d28b0
+0ca05e217a2ef67dca0ed982bd70cafeed7
+0cae858f99204e6119af81b187e0484f937
+0cadbe9171f0d11eb86feddfd9bef43ed80
+0caeaceed75ef39f99ef46613ddde0bf920
+0caef8d0a88e053029beeaa11a819c003e3
+0caff2ad97f0af9f6730445df8f13fdece7
+0ca0dd40245dc510ad4f8b5fd39ec4ef0fd
+0caf9dc134321e4ff67e606d47e064a0f02
+0ca13ad0cda0e0e2833ee0813fbe7cfe9ee
+0caff76f48bea7fe6dde457e64109b5ff5b
+0caed3df6d7f951decc0304013e05dc0f2e
+0cae6f8f9a11d9ceb2ee2fc054afa9bf12b
+0ca16de0ee007fc12b20a371424f38bd6a9
+0caf33cee49f67c02f7148fe9c107bfec67
+0ca14eef3f213abfb1ffec5de6afa0ce28d
+0ca1b1acfe5f2aa148c1ce3efed04b0fced
+0cae5b8ee571b02ecd6051a15e8e5050450
+0cae5b505ac0c64eb0aff5efa60191de650
+0ca11a9defbfbc3eefff438fa7ce534fdcb
+0ca0099f4ff0f00e8c606dff2d9f7f5f85a
+0cad59001aa0fc6071b0625f41b0ae50093
+0ca1d58f39125cb14ce0846268fe559f8fd
+0caf89efd65ef0bf17909eb11ca0772f96d
+0ca101f185707b6c4871566cc170bd11d32
+0ca1ab5e78bfd90fb28fd0513a8087efb4f
+0ca0eaa00b4ff840728f1ea1e24de5700c7
+0ca0bbffc45ef6e22b7f5930ca8e86ae7af
+0caf9a5f3d00731196ceb9fffee03cd166d
+0ca1283f92ceebd019ff93bf222e94d0139
+0caeed80394eade01591fc7e508e2460250
+0ca1ae8e6c50195f66cf31300c1038cf880
+0cae2780972117b092ff341057817c1071c
+0ca1f42fd0b05530f350c8c07a50e1bf7b3
+0cafb4f07761781f6951c12f76e074b0521
+0ca0ad718d30186f4b9ec3a0b21fe771718
+0caf3f2089c05ab0704092afc0bfedf0ba0
+0ca133009d315e91b96ff5103aaff8fdfcc
+0cae2fc1149ff92ed700488fcc80a54ef68
+0cafad1f4fb06610fc7fcae13d1f44b0d9d
+0ca122211c1fa1adab1cf5c153e0f1a090e
+0ca1cd5e7e72175fcab12741e82086a178b
+0ca01c00e27068e1d90047c1194f91b004a
+0ca1e300db5ecff026b04bd0931eb38fc17
+0cae9aa0764e3b8eb34e85e206eeafc04bd
+0caf1a7eb680b9506d31e8de68fedb8124b
+0caf5b5018c039e181fe4c3fa3f06fef822
+0caf310f6f300aee5d8f99f083ae9750643
+0cae542f252f0630bb60898eddae8bdf886
+0ca03590ab801e1e0cd1e27ec2c071e0d69
+0caed111d7dd75600ac1c020309d861f402
+0cae4d2f111093108ba12d50139037c0ee0
+0cae745fcaaf2a7ea2a0520eebedef30900
+0ca0265158f01cbfe760db3fe09105be6c7
+0ca0243da321c3cdd6216a400defd6b13a0
+0caf2370948f5f42733fde7f876f55cf055
+0cafaa7e76fd03c06aef2c0ed1b0b8ce5b5
+0cae588f572e1260d6dfc3c0538f5bff1b5
+0ca129303c8ff1adf4d0eb3f24af65c12e6
+0ca0224ea1e14281452ff93fabff5a416e5
+0caf85c12920888e3f4000e0cb0294e0d9e
+0ca066d052502860698e3cbefe813291b50
+0ca08dc079cf97ffbd0d43fe21eec8106f7
+0cadadcea37051efa4208d60794f0df0031
+0cafab420a0f5beef2aff75160b12f8f4c1
+0ca0996ecb5049900ce1342f88ce3c8ec00
+0ca0b580d17e7c3ef5ff9b7e962ee14d83f
+0ca2cc50c66e807f95e077df66807c3ed42
+0ca008012e60049ed360d4411b71b041afc
+0ca01c2dcbb22b3e7fb18711802ef59fea1
+0ca008dfd44e2a408bdf3eb0322db4ff18c
+0ca02d7fc36258e10a50153eb710257fa49
+0ca20a6fa33e95f026307ed2291ff94ee32
+0caf216fb64043dd88e130feeaa0876066a
+0cafb2ae52d0a94ee96186e160c067dfc32
+0ca0b3df30608030fa0f18dde8209c10ccd
+0ca1f6122d6f54c157b27ec0767107e0f3d
+0cafcc3ff3609f8ec54f060fe7e074d07a1
+0caf99213c40e02fae9e6c0fbdbfb2f05ac
+0caeb2e0e28d93b0745f41cfcacf60d1a4b
+0cae0f8049608d9fbb9d3aaf0f508d42693
+0ca0caa1844e6b0122ffdb304fd109101a6
+0ca1e0e045bf56e0721f47ae633ea850cfe
+0cae2dc1eeefddded5d048b037f24e81c67
+0caeefb1173e72b025dff9d1a0b0f5c19d9
+0ca287116b0effbe516ec3ef5d6eaae0c82
+0cadc37fa3bebe5eff6057df76c09000b3b
+0cafebc040113b0f31eeed603e9e30c00f9
+0cafd49166bf5451542e91218cb00750017
+0cae6a6fc391170067f032cf326022a228c
+0caed7cf46ed8d11ae7ff0afa3c0b3303c9
+0caf26e07a41a27e899071dee2d0c5605ed
+0ca127515e5f65cebf604731990f496ecdc
+0cafd4bfeb40f4009eef4a12707044a01e0
+0ca0e99042400151cc9f9c10eb31c0511ff
+0cafcf000e8f81301ecfae60cd8fb722002
+0ca1f38fe10004bf4e013d01591e4a00057
+0caf544f6a70e1fd982e0b60df50218fe6f
+0ca00d7ec65ee671113dd89fd6ce84b0bf0
+0caf5afe14f0a8602b2f5250d64f83aeab3
+0ca0ae6f57becf3f2bf0322f6e406b3dbcf
+0cad7a2f19dedf5ce6f0421faecf8cc1139
+0ca0cbdf52504261232141de7680c200ada
+0cafabe05e2fa13d840fde10332f15ef65a
+0cafcc6e4b1fffd1b3418d8f7f6fc5703c0
+0cafeb8fd02e19606e9fb54f1c91097d8ac
+0caf546ff6b0244d84716c5cd8102490584
+0caf985d93016bee3ddf0210b63f95a1720
+0ca09c2ec631b9414f4fcbaf2f20ff6f9fc
+0caf21d1f8ff7f30013f56003d8152ee331
+0ca0d39fbd7091bf4800a571b210e05ebaf
+0ca19b9187704691d0f13c8f0bd1adb05d9
+0ca1932094bf1261abc069f1b181924063a
+0ca11d6d9e318520493fd73f897f678e498
+0caf8bef96607311e9cf36bf2f617092212
+0ca206316bafa6bec25fe0de7e30f46d4a8
+0ca0b4414e702d506ba1274ed9809df08c7
+0ca00f7d199f57d15a00b3efcf6090a05a3
+0ca019e132af8af116ff9420916085aec38
+0caf95406cb093cec89ff751f39ff9b16cd
+0ca031f1b8e290bfc98275af366e7b60a60
+0ca0cc3146307a90bf1e8fc147f195e0098
+0ca0ea10df4fc6b222ade7b0162ef00faac
+0cafed00867e3eef53ae09a018c0a78e82e
+0ca18eef0d7d4b014870e14f2c105e90597
+0ca1a65fe9f034eee280d0208e00ca3f0f6
+0caffb7e8db03f0f78111180fc2f794f0fe
+0ca023a0f53020cf76a0206fe761a750ad8
+0cafd30f13af74e0ed41978f0a5118415f0
+0ca099f03c1e3230156197814b7f43209dc
+0caf5a3fb7111901e7c04821e60ee7a1e5c
+0ca005c0639fb3ff9e5f30a05e0d7d80f82
+0cafac5fb57eaf70ffe11c7f33dfb86f667
+0cae2cc2970d7320a8d1954f0b414def855
+0cad12ef9af16810862ec3ef85e0459faed
+0ca0390f821f407fc85e89702e7e4ae14e0
+0caf1af04211de4effee661ee40fb1e0b2f
+0ca14230254033515f3eb7e0d4ae0f603aa
+0cae72614d1caaa0bc2edb3f126ff8ff708
+0caf44f1529e155e075e8a4148610d8fc88
+0ca01efe6b5124ddaa3e50cf6acfd79e156
+0ca1791fb3af777027122660c04d85af2d1
+0ca0316fb9fec0cff49f444f93ff9f3f944
+0ca122df0df1dff0690e0e0f7990518f5d1
+0caee32f0df08ec02430f840db612d2e073
+0caf3d5f78818dbead41f07fed6ecc807b4
+0caea860379fa88f83ff7a71df9033be554
+0ca1336efe0e5140e6d04130d0bf969ee9d
+0ca030df958f956f93710b6f0850252f255
+0caefacf8c5f738087cfb9e003723e0fb6b
+0ca148ff510219a00b80ecf080eecf001b0
+0caf58e101bcf85010b152105760612fdfb
+0ca2d94eeacdb86dd35ff71e7541b9f07bb
+0caeb69f3b4f6fcea3d0473130e1821e2fc
+0ca0f75077c34e20a130b5511b6f52514e6
+0ca17bbffe1f280176cf97e06b6e479fd58
+0cafc8cf744140112e3ff3c03dc115116f3
+0cafd91f290fe9ff7350d4beeaefe900e57
+0caf77afd2c0705fba0fb30cc5df898effa
+0caf873e206fd4d040e0e3216bc128af4c4
+0caeaa2ff8e0061eadcfab0f1fd201a03d1
+0ca0691f0e6ed27ff6824dd04a8f69eeb90
+0caeea710e6133aeb3a105a01241debf56e
+0ca0ca51a1ceb7deca019ed0f7e0aca1171
+0caebe505ba0222076ded1603b7e86713b3
+0ca1e4e1689029b18aff7b30134f97af19d
+0cafb741911fbfae8d6e223f93ee762d7bf
+0ca03ac0141f4d422da06ac039e0e791987
+0ca11571488f48ce6f2eb0c1c261178fc26
+0caf693ea562382fb6a11da0d8eed260ca1
+0ca18220064fc2f14c1df2f08210784fec3
+0ca058df536d2f512ad1358026215a40e29
+0cae9e918fae924ed010a592bb6ea2202a2
+0ca1383fdb2101e0550fe2ae5d4e87e0fe6
+0caece0fc9b03f10b2bfeeefd80ecb9f78d
+0caf4bee78ef94ce189e6d7ff2ff034f565
+0caeb17f585136507b4041cd297e98d06a6
+0cae00d0c3fddc4dee3f2f3eb18f9041ab0
+0ca1425256e0b9c071d104cee48f299f79b
+0caeb94e997039d01b6feb5f814e8db1518
+0caf5f60529ebd1ff3be4c2f4840464139e
+0caedae23940e83fbafeeafe85dea18dbc6
+0cae802dcfd0403db141281ffd5f34013ea
+0ca12e5153c09e11ae708b7f98cf015f7fe
+0cafaa0f3b9dab40b41d6aee8390cb00212
+0caf59a0651029c0f9e227408f3e402f902
+0ca0907d746efd2e58f025f0f88101e17c1
+0cafabbed59230317bd06ef0f58f5760e41
+0ca01cc05b81342ffd6f5ff0f991315d962
+0cafa83eed1f14006e7df4d0d1502b4f324
+0caf2b20ae8e61311b3da2d0733efc82176
+0caf53d0525f7b6fd7c0dbdf85cf9dafa53
+0ca0a231a33f6d7033cf5830d57015dd45a
+0caf64ceaf310db08cbf645d54ef754132f
+0ca0f6d06def513f33aff54e78aea2efd49
+0ca1c98d949f27a1bb2fa8ff9f10da90283
+0ca09d51367fc1702090886fdac1b14f999
+0ca0d50e9fb1416f0b5ff25f107e751fae4
+0ca107c1e41f3b102ed0d8617fce03d2482
+0caf5a1f79c251eeda5f8491634116ffbe7
+0ca1f90e0abdc09036d145222d90296fc87
+0cafcd9f3a3f5f6dfa015ecfc7325940f06
+0cafcc4fd3f1d740e8f1c340321f643faba
+0ca08d0e2ac0fa8272df9870e67fd19ebd1
+0ca0f0efd9ae54615001549ff19f514100d
+0cae639ecc300d3f80ef667e907134a1d25
+0ca03b40fc8129f09aaf1f12252076602a7
+0caf07718c4eb7a0a70080b2769feb316f5
+0caf7a72614ecc70270e0440d1808350a84
+0ca21900993f0d30ebefbd3ec881c3dfeac
+0ca15def87ef2a910fefdcaedc8e8c92695
+0caf62c1b85060bff580abfe87d2327f44c
+0ca02461c25fb0017ca0909f81d0788ff25
+0ca2847f464f1250f25f60f1949ed99fed0
+0cad889124fe351eb680a74ef9e1d790feb
+0ca12c4fc971932122ffc2808b6f06f2177
+0caee8bf64f06863cf3ff151900f9bfdbad
+0cafcf0298ef77f0efdf832ec5203c50677
+0caecff0314eeab077904c2f2870dc7f509
+0caf061f40a1045df1ef20ff81f11400e94
+0ca18e5f671e4e4e344262405f9faf8f809
+0ca02a20bc807cb002c0a421a540e6e01c3
+0ca0f54007d174c0cd3e5b625ff09a00283
+0cae2300d1f07aa01a80f13ec8f0b0204a2
+0ca1112ff59e6190de1211f09eaefaf0335
+0caf09502dbe54df7bbfbf50f26edf107fa
+0ca08abff38ed521620e8100dd2e15d0e46
+0caf81befe2017c0b66fde0f84ce7beefa8
+0ca0fa90701f19f0d05163f03140568f9da
+0cadae8fa58e2b4ed6613cb097b002a16ea
+0ca00ade449fb181903f53cf63c02bd1e22
+0caff7f001600a6eaf10801fca9eeb9f6b6
+0caeaebd7250b371db91ab2f4edf869f387
+0caf11a06ece63cfa1efb81e311f4bde5a0
+0cae402f9ade79fe261f560f23cfd8efa8f
+0caca7c030f162df05cf8e9fb660b9ffcc3
+0ca1878fb0419db0c4b1416e43617c903db
+0ca057b0e73fb5ceeedf075171fff2ceb7c
+0ca0a7f0cbc0576e4b90fbc00e1ef5afc60
+0ca162a09480471207e01def5c60f100a0d
+0caff51fe291bec0f74ee4e1dbf24daf86a
+0ca01cbf26d047b1308f88810840010f20d
+0ca0987e71210a1005ad05206e621620733
+0ca12a60edee17dfaeae0550486032de930
+0ca1ceb033805a70713f93602de14ccf686
+0ca0422ea7e0554ff79fe660b08fe61214a
+0ca026427b9edcc126004a1edc80a30eee5
+0caff4ef257fd57d623188904c31ace16cf
+0ca1c6513011c3eeea0f75c0457f73a0c70
+0ca1445f3771e9cf66efc6b047c187eff42
+0caf2510ab61873341707ac0f7efae10379
+0caf5ea1747ece4eb2e01040efbfe49f31b
+0caf958e366f56c21130b58ecefee3e03df
+0cafe64eae606b1004128c50abdf787fd76
+0ca0367f94a1ab2030428d8057d1c80008c
+0ca0ba508c0f6feff0bed7b048a0e23fa0b
+0ca09d8ea2917f60982145fde89fc8f0e9e
+0caf8eefd32f77204430ac00f390f6a06a1
+0caf489f4671e6f0afb02a9153b22d02d64
+0cae255fce40e82f681058a1fddfbb32001
+0ca0705e9d40d6c13abf00ddb62e48fe81a
+0cafd112f6ae4a5159ff9abe3c1073205af
+0caf6bf13981ad8fd37f385f3e42645ef04
+0caf79a0a37d293f4a9110f0522fd56215f
+0cad24e0aad1047f9af0049f70a0195054e
+0caf744f581f9881df5f1a40019e929f253
+0ca0cdf269dee6a1173e3feea62fc190c63
+0cafd9016d4e4e7e7fb1056179dfc540d80
+0cae57ce95609e9eda1e8ca0691fce6ede0
+0ca096914ccf46a0a09047bf5f9f241ff0a
+0ca0d6bed67f339f78315bd096ff454fc15
+0ca180fe64124eff4f70093f7f9177cebdf
+0ca0aa3091d1b42012031bc07d7ee25db26
+0cae45ee2cb0543e324f973e9fee851fa66
+0caefff0d61148013640d5c1d0d1596f8fb
+0ca19eae979012119dff9b10554d381e4c5
+0ca0d0df22dffc401cbecd9e967fa3ffeef
+0cad3a4ed2b10330b4d1402eff4130fe571
+0ca1c1ffa3703fd0300ef71f487f1b4ef37
+0caff7a0fedeedb0efc0f67edb71beaef21
+0ca0417e588ff26f391fee6f105f4940cd5
+4ca02ce035fff50fd6d0eae1acbef59d9aa
diff --git a/tests/cases/gain/runs.hex b/tests/cases/gain/runs.hex
new file mode 100644
index 0000000..2d3aee2
--- /dev/null
+++ b/tests/cases/gain/runs.hex
@@ -0,0 +1,3 @@
+00ca0003
+00ca0108
+00ca0208
diff --git a/tests/cases/gain/sizes.hex b/tests/cases/gain/sizes.hex
new file mode 100644
index 0000000..cac6a8d
--- /dev/null
+++ b/tests/cases/gain/sizes.hex
@@ -0,0 +1,4 @@
+00000055
+00000200
+00000130
+00000000
