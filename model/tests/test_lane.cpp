#include <string>

#include "../tmb_model.h"
#include "test_runner.h"

using namespace tmb;

namespace {

// Runs one triad stream over a string of bits ('0', '1', or 'b' for a word
// that is not used) and returns the half-strip decoded in each crossing.
std::vector<int> decode_stream(TriadDecoder& decoder, int lane, int layer, const std::string& bits)
{
    std::vector<int> decoded;
    for (char bit : bits) {
        std::array<uint16_t, lane_count> words{};
        for (auto& word : words)
            word = encode_lane_word(0, 0);
        words[lane] = encode_lane_word(0, bit == '1' ? 1u << layer : 0u);
        uint32_t used = bit == 'b' ? ~(1u << lane) : 0xFFFFFFFFu;

        CathodeHits hits = decoder.step(words, used);
        int found = -1;
        int total = 0;
        for (int l = 0; l < cathode_layers; ++l) {
            for (int h = 0; h < half_strips; ++h) {
                if (hits[l][h]) {
                    ++total;
                    if (l == layer)
                        found = h;
                }
            }
        }
        decoded.push_back(total > 1 || (total == 1 && found < 0) ? -2 : found);
    }
    return decoded;
}

std::vector<int> no_hits(size_t count) { return std::vector<int>(count, -1); }

}  // namespace

// LANE WORD

TEST(lane_word_layout)
{
    // Worked by hand from the lane word table
    EXPECT_EQ(encode_lane_word(2, 0x2D), 0xAB4);
    EXPECT_EQ(encode_lane_word(1, 0x01), 0x906);
    EXPECT_EQ(encode_lane_word(0, 0x00), 0x802);
    EXPECT_EQ(encode_lane_word(3, 0x3F), 0xBFE);
}

TEST(lane_word_check_good_and_crossing)
{
    for (unsigned bx = 0; bx < 4; ++bx) {
        for (unsigned triad = 0; triad < 64; ++triad) {
            uint16_t word = encode_lane_word(bx, triad);
            EXPECT(check_lane_word(word, bx));
            for (unsigned other = 0; other < 4; ++other)
                if (other != bx)
                    EXPECT(!check_lane_word(word, other));
        }
    }
}

TEST(lane_word_every_single_bit_error)
{
    for (unsigned bx = 0; bx < 4; ++bx)
        for (unsigned triad = 0; triad < 64; ++triad)
            for (int bit = 0; bit < 12; ++bit)
                EXPECT(!check_lane_word(static_cast<uint16_t>(encode_lane_word(bx, triad) ^ (1u << bit)), bx));
}

TEST(lane_word_framing)
{
    // Framing 00, 01 and 11 with both check bits recomputed
    for (unsigned framing : {0u, 1u, 3u}) {
        unsigned word = (framing << 10) | (1u << 8) | (0x15u << 2);
        unsigned odd = 0, even = 0;
        for (int bit = 3; bit <= 11; bit += 2)
            odd ^= (word >> bit) & 1;
        for (int bit = 2; bit <= 10; bit += 2)
            even ^= (word >> bit) & 1;
        EXPECT(!check_lane_word(static_cast<uint16_t>(word | (odd << 1) | even), 1));
    }
    EXPECT(!check_lane_word(static_cast<uint16_t>(encode_lane_word(1, 5) | 0x1000), 1));
}

// TRIADS

TEST(triad_guard_after_reset)
{
    TriadDecoder decoder;
    EXPECT(decoder.state(7, 4) == TriadDecoder::State::guard);

    // A triad right after reset is ignored until two zeros are seen
    std::vector<int> got = decode_stream(decoder, 7, 4, "110" "00" "101");
    std::vector<int> want = {-1, -1, -1, -1, -1, -1, -1, 4 * 7 + 1};
    EXPECT(got == want);
}

TEST(triad_back_to_back)
{
    TriadDecoder decoder;
    std::vector<int> got = decode_stream(decoder, 0, 0, "00" "111" "100" "110" "0" "101");
    std::vector<int> want = {-1, -1, -1, -1, 3, -1, -1, 0, -1, -1, 2, -1, -1, -1, 1};
    EXPECT(got == want);
}

TEST(triad_every_position)
{
    for (int lane = 0; lane < lane_count; ++lane) {
        for (int layer = 0; layer < cathode_layers; ++layer) {
            TriadDecoder decoder;
            std::vector<int> got = decode_stream(decoder, lane, layer, "00" "100" "101" "110" "111");
            std::vector<int> want = {-1, -1, -1, -1, 4 * lane, -1, -1, 4 * lane + 1, -1, -1, 4 * lane + 2,
                                     -1, -1, 4 * lane + 3};
            EXPECT(got == want);
        }
    }
}

TEST(triad_guard_after_bad_word)
{
    TriadDecoder decoder;

    // The triad in flight is lost, and the start bit after the bad word is ignored
    std::vector<int> got = decode_stream(decoder, 12, 2, "00" "1b1" "11" "00" "100");
    std::vector<int> want = no_hits(11);
    want.push_back(4 * 12);
    EXPECT(got == want);

    // One zero between start bits is not enough to arm the stream
    TriadDecoder second;
    got = decode_stream(second, 12, 2, "00" "1b" "1011" "00" "111");
    want = no_hits(12);
    want.push_back(4 * 12 + 3);
    EXPECT(got == want);
}

TEST(triad_unused_word_breaks_zero_run)
{
    TriadDecoder decoder;
    std::vector<int> got = decode_stream(decoder, 3, 5, "0b0" "101" "00" "101");
    std::vector<int> want = no_hits(10);
    want.push_back(4 * 3 + 1);
    EXPECT(got == want);
}

TEST(triad_mask_and_unmask_mid_triad)
{
    // Masked in the middle of a triad: no hit, and nothing while masked
    TriadDecoder decoder;
    std::vector<int> got = decode_stream(decoder, 20, 1, "00" "1bb" "bbbbbb" "00" "110");
    std::vector<int> want = no_hits(15);
    want.push_back(4 * 20 + 2);
    EXPECT(got == want);

    // Unmasked on the strip bit of a triad that is followed by another one
    TriadDecoder second;
    got = decode_stream(second, 20, 1, "bbb" "11" "100" "00" "111");
    want = no_hits(12);
    want.push_back(4 * 20 + 3);
    EXPECT(got == want);
}

TEST(triad_masked_lane_leaves_others)
{
    TriadDecoder decoder;
    std::array<uint16_t, lane_count> words{};
    CathodeHits hits{};
    const char* bits = "00111";
    for (int crossing = 0; crossing < 5; ++crossing) {
        unsigned triad = bits[crossing] == '1' ? 0x3F : 0;
        for (auto& word : words)
            word = encode_lane_word(0, triad);
        hits = decoder.step(words, ~(1u << 9));
    }
    int total = 0;
    for (int layer = 0; layer < cathode_layers; ++layer) {
        total += static_cast<int>(hits[layer].count());
        for (int lane = 0; lane < lane_count; ++lane)
            EXPECT_EQ(static_cast<bool>(hits[layer][4 * lane + 3]), lane != 9);
    }
    EXPECT_EQ(total, 31 * 6);
}

// STRETCH

TEST(stretch_length_and_reload)
{
    for (unsigned stretch = 1; stretch <= 7; ++stretch) {
        Stretcher stretcher;
        CathodeHits hit{};
        hit[3].set(77);
        for (unsigned crossing = 0; crossing < 10; ++crossing) {
            CathodeHits held = stretcher.step(crossing == 0 ? hit : CathodeHits{}, stretch);
            EXPECT_EQ(static_cast<bool>(held[3][77]), crossing < stretch);
            EXPECT_EQ(held[3].count() + held[0].count(), crossing < stretch ? 1u : 0u);
        }
    }

    // A second hit two crossings later holds the half-strip for 2 + 3 crossings
    Stretcher stretcher;
    CathodeHits hit{};
    hit[0].set(5);
    for (int crossing = 0; crossing < 8; ++crossing) {
        CathodeHits held = stretcher.step(crossing == 0 || crossing == 2 ? hit : CathodeHits{}, 3);
        EXPECT_EQ(static_cast<bool>(held[0][5]), crossing < 5);
    }
}

TEST(stretch_in_image_starts_with_third_bit)
{
    TriggerModel model;
    model.set_stretch(2);
    const char* bits = "00" "111" "0000";
    std::vector<bool> seen;
    for (int crossing = 0; bits[crossing]; ++crossing) {
        CrossingInput input;
        for (auto& word : input.lane_words)
            word = encode_lane_word(0, 0);
        input.lane_words[30] = encode_lane_word(0, bits[crossing] == '1' ? 1u << 4 : 0u);
        input.lane_used = 0xFFFFFFFFu;
        CrossingOutput out = model.step(input);
        seen.push_back(out.image.hit(4, 4 * 30 + 3));
    }
    std::vector<bool> want = {false, false, false, false, true, true, false, false, false};
    EXPECT(seen == want);
}
